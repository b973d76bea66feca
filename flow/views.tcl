set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(FLOW_RESULTS)
set views $::env(FLOW_VIEWS)
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set process [string toupper $corner]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64}
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES OF ONE CORNER
# Each view is written in a session of its own, so that no delay of another corner leaks into it.
foreach flavor {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
}
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}

# ROUTED BLOCK
read_db $results/6_final.odb
read_spef $::env(FLOW_FINAL)/penichel_utc.spef

# CONSTRAINTS
# The model is built from the mode's hand-off SDC without its driving cells: the model's arcs
# start at the pins, and the parent gives its own drivers.
read_sdc $views/model_$mode.sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
set model $views/penichel_utc_${mode}_$corner.lib.raw
write_timing_model -library_name penichel_utc_${mode}_$corner $model

# PORT RESET CHECKS
# The writer takes the clock latency at the capturing flop off every input check, but the SDC bounds
# the port resets by a maximum delay that ignores clock latency. Their checks get that latency back,
# row by row at each table's clock slews, so that a parent that keeps the bound reads the block's own
# figure, and one that times them to the clock reads them late by the tree.
set bounded {}
set handle [open $views/model_$mode.sdc]
foreach line [split [read $handle] \n] {
    if {![regexp {^set_max_delay .*-ignore_clock_latency.*get_ports} $line]} continue
    if {![regexp {^set_max_delay \S+ -ignore_clock_latency -from \[get_ports \{?([^\]\}]+)\}?\]$} $line -> names]} {
        error "views: unparsed port bound: $line"
    }
    lappend bounded {*}$names
}
close $handle
if {![llength $bounded]} {
    error "views: model_$mode.sdc bounds no port by a maximum delay that ignores clock latency"
}

set handle [open $model]
set text [read $handle]
close $handle
if {![regexp {time_unit : "1ps"} $text]} {
    error "views: [file tail $model] is not in ps"
}
foreach {-> name body} [regexp -all -inline {lu_table_template\((\w+)\) \{([^\}]*)\}} $text] {
    if {[regexp {variable_1 : related_pin_transition;} $body] && [regexp {index_1\("([^"]*)"\)} $body -> index]} {
        set clock_slews($name) [split $index ,]
    }
}

# Clock arrival at the capturing flops, at one slew of the clock port
proc capture_latency {port clock_port slew} {
    set_input_transition $slew [get_ports $clock_port]
    set latency {}
    foreach path_end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100 -endpoint_path_count 1] {
        set sources [lmap source [get_property [$path_end target_clk] sources] {get_full_name $source}]
        if {![$path_end is_path_delay] || $sources ne [list $clock_port]} {
            error "views: $port reaches [get_full_name [$path_end pin]] by no bound to $clock_port"
        }
        set arrival [expr {([$path_end target_clk_arrival] - [$path_end target_clk_time]) * 1e12}]
        if {$latency eq "" || $arrival > $latency} {
            set latency $arrival
        }
    }
    set_input_transition 0 [get_ports $clock_port]
    if {$latency eq ""} {
        error "views: no timed path from $port"
    }
    return $latency
}

set lines [split $text \n]
foreach port $bounded {
    set start [lsearch -regexp $lines "^\\s*pin\\(\"$port\"\\)"]
    if {$start < 0} {
        error "views: [file tail $model] has no pin $port"
    }
    set depth 0
    set tables 0
    set clock_port {}
    set check {}
    set slews {}
    for {set number $start} {$number < [llength $lines]} {incr number} {
        set line [lindex $lines $number]
        regexp {related_pin : "(\w+)";} $line -> clock_port
        regexp {timing_type : (\w+);} $line -> check
        if {[regexp {(rise|fall)_constraint\((\w+)\) \{} $line -> edge template]} {
            if {![string match setup_* $check] && ![string match recovery_* $check]} {
                error "views: $port has a $check check, which no bound covers"
            }
            if {![info exists clock_slews($template)]} {
                error "views: $port's $edge check has no table by clock slew ($template)"
            }
            set slews $clock_slews($template)
            set row 0
            set spread 0
            set added {}
        }
        if {[llength $slews] && [regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head values tail]} {
            set latency [capture_latency $port $clock_port [lindex $slews $row]]
            set values [lmap value [split $values ,] {format %.2f [expr {$value + $latency}]}]
            lset lines $number "$head\"[join $values ,]\"$tail"
            if {$row == 0} {
                set first $values
            }
            foreach value $values value0 $first {
                set spread [expr {max($spread, abs($value - $value0))}]
            }
            lappend added $latency
            incr row
            if {[string match "*);" $tail]} {
                if {$row != [llength $slews]} {
                    error "views: $port's $edge check has $row rows for [llength $slews] clock slews"
                }
                # Without the latency, the check must not follow the clock port's slew.
                if {$spread > 1.0} {
                    error "views: $port's $edge check still moves by [format %.2f $spread] ps with the clock slew"
                }
                puts [format "views: %s %s to %s takes back %.2f to %.2f ps of clock latency" \
                    $port $check $clock_port [lindex $added 0] [lindex $added end]]
                set slews {}
                incr tables
            }
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} break
    }
    if {!$tables} {
        error "views: $port has no setup check in [file tail $model]"
    }
}
set handle [open $model w]
puts -nonewline $handle [join $lines \n]
close $handle

# ABSTRACT AND NETLISTS
# Written once, in the functional session at SS.
if {$mode eq "func" && $corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/penichel_utc.lef.raw
    write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $views/penichel_utc.v
    write_verilog -include_pwr_gnd -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $views/penichel_utc_pg.v
}
