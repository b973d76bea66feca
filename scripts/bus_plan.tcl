set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(BUS_PLAN_DEF)
set table_file $::env(BUS_PLAN_TABLE)
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64}

# LIBRARIES AT SS AND FF
# Setup is read at SS and hold at FF. The memory macros have one typical view for both.
define_corners ss ff
foreach corner {ss ff} process {SS FF} {
    foreach flavor {LVT RVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
}

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $def_file
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# PARASITICS AND CONSTRAINTS
# A routed database is timed with extracted parasitics and a propagated clock; a placed one only
# with placement estimates and ideal clocks, and its table says so. The port budgets count from
# the mean clock arrival once the tree is built, so the constraints are read after the parasitics.
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
set spef_file [expr {[info exists ::env(BUS_PLAN_SPEF)] ? $::env(BUS_PLAN_SPEF) : ""}]
if {$routed_nets > 0} {
    set ::clock_tree_built 1
    if {$spef_file ne ""} {
        read_spef -corner ss $spef_file
        read_spef -corner ff $spef_file
        set basis "routed, parasitics from [file tail $spef_file]"
    } else {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        set basis "routed, parasitics extracted here from the routed wires"
    }
} else {
    estimate_parasitics -placement
    set basis "ESTIMATE: placed only, placement parasitics and ideal clocks, not the routed database"
}
read_sdc $::env(BUS_PLAN_SDC)
if {$routed_nets > 0} {
    set_propagated_clock [all_clocks]
}

# STATIONS
# A station is a port group or the registers whose names match a pattern; "next" takes every
# register that the source feeds in one cycle.
set registers [all_registers -cells]

proc station_cells {pattern} {
    set cells {}
    foreach cell $::registers {
        if {[regexp $pattern [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    return $cells
}

proc cell_pins {cells direction} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            set name [get_property $pin lib_pin_name]
            if {($direction eq "output" && [get_property $pin direction] eq "output") ||
                ($direction eq "data" && $name eq "D")} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc port_list {pattern} {
    set ports {}
    foreach port [all_inputs] {
        if {[regexp $pattern [get_full_name $port]]} { lappend ports $port }
    }
    foreach port [all_outputs] {
        if {[regexp $pattern [get_full_name $port]]} { lappend ports $port }
    }
    return $ports
}

# WIRE BY LAYER
proc add_net_wire {net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        return
    }
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            set length [expr {max([$shape getDX], [$shape getDY]) / $::dbu}]
            if {![dict exists $::layer_length $layer]} {
                dict set ::layer_length $layer 0.0
            }
            dict set ::layer_length $layer [expr {[dict get $::layer_length $layer] + $length}]
        }
    }
}

proc pair_length {layer_length pair} {
    set length 0.0
    foreach layer $pair {
        if {[dict exists $layer_length $layer]} {
            set length [expr {$length + [dict get $layer_length $layer]}]
        }
    }
    return $length
}

proc held_label {held} {
    return [expr {[llength $held] ? [join $held /] : "none"}]
}

# SEGMENTS
# Bus, segment, layer pair that the routing stages hold it to (empty when the router is free),
# source station, destination station.
set segments {
    {"Through bus" "tbus_in to east station" {M5 M6} {port {^tbus_in\[}} {cells {^u_through_bus\.east_q\[}}}
    {"Through bus" "east to middle station" {M5 M6} {cells {^u_through_bus\.east_q\[}} {cells {^u_through_bus\.middle_q\[}}}
    {"Through bus" "middle to west station" {M5 M6} {cells {^u_through_bus\.middle_q\[}} {cells {^u_through_bus\.west_q\[}}}
    {"Through bus" "west station to tbus_out" {M5 M6} {cells {^u_through_bus\.west_q\[}} {port {^tbus_out\[}}}
    {"Buffer to encoder" "read heads to the registers they feed" {} {cells {^u_prefetch\.g_queue\[[0-9]+\]\.u_head\.g_entry\[[0-9]+\]\.entry_register\[}} {next}}
    {"Buffer to encoder" "assembler output to encoder input" {} {cells {^u_assembler\.enc_(data|valid|first|last|k|punct)}} {cells {^u_encoder\.(in|skid)_(data|valid|first|last|k|punct)}}}
    {"Encoder to PHY" "encoder output to line FIFO" {} {cells {^u_encoder\.line_(data|valid|first|last)}} {cells {^u_output\.u_line_fifo\.g_entry\[[0-9]+\]\.value\[}}}
    {"Encoder to PHY" "line FIFO to PHY port register" {} {cells {^u_output\.u_line_fifo\.g_entry\[[0-9]+\]\.value\[}} {cells {^u_output\.phy_(data|valid)}}}
    {"Tables to output stage" "table read register to engine" {} {cells {^u_engine\.record\[}} {next}}
    {"Tables to output stage" "pattern read word to pattern registers" {} {cells {^u_output\.store_word\[}} {cells {^u_output\.g_set\[[0-9]+\]\.g_word\[[0-9]+\]\.word\[}}}
}

# A held segment must keep nearly all of its wire on its pair. The others are only measured.
set held_share_floor 90.0
set layer_pairs {{M1 M2} {M2 M3} {M3 M4} {M4 M5} {M5 M6} {M6 M7} {M7 M8} {M8 M9}}

set rows {}
set problems {}
foreach segment $segments {
    lassign $segment bus name held source destination
    set layer_length [dict create]

    # Source and destination objects
    lassign $source kind pattern
    if {$kind eq "port"} {
        set from [port_list $pattern]
        set from_pins $from
        set from_count "[llength $from] pins"
    } else {
        set from [station_cells $pattern]
        set from_pins [cell_pins $from output]
        set from_count "[llength $from] flops"
    }
    lassign $destination kind pattern
    if {$kind eq "port"} {
        set to [port_list $pattern]
        set to_pins $to
        set to_count "[llength $to] pins"
    } elseif {$kind eq "next"} {
        set to {}
        set to_pins {}
        if {[llength $from_pins]} {
            foreach pin [get_fanout -from $from_pins -endpoints_only -flat] {
                if {[get_property $pin lib_pin_name] eq "D"} {
                    lappend to [get_cells -of_objects $pin]
                    lappend to_pins $pin
                }
            }
        }
        set to_count "[llength $to] flops"
    } else {
        set to [station_cells $pattern]
        set to_pins [cell_pins $to data]
        set to_count "[llength $to] flops"
    }
    if {![llength $from] || ![llength $to] || ![llength $from_pins] || ![llength $to_pins]} {
        lappend problems "$bus, $name: a station matches nothing ($from_count -> $to_count)"
        lappend rows [list $bus $name "$from_count -> $to_count" [held_label $held] - - - - -]
        continue
    }

    # Cells between the stations
    set forward [dict create]
    foreach cell [get_fanout -from $from_pins -only_cells -flat] {
        dict set forward [get_full_name $cell] $cell
    }
    set between {}
    foreach cell [get_fanin -to $to_pins -only_cells -flat] {
        if {[dict exists $forward [get_full_name $cell]] &&
            ![regexp {^(SDF|DFF|DHL|DLL|ICG|fake)} [get_property $cell ref_name]]} {
            lappend between $cell
        }
    }
    set repeaters 0
    foreach cell $between {
        if {[regexp {^(BUF|HB|INV|CKINV)} [get_property $cell ref_name]]} {
            incr repeaters
        }
    }

    # Wire of the segment: the source outputs and every net driven between the stations
    set nets {}
    set driver_pins [cell_pins $between output]
    if {[lindex $source 0] eq "port"} {
        foreach port $from {
            set bterm [$block findBTerm [get_full_name $port]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend nets [[$bterm getNet] getName]
            }
        }
    } else {
        lappend driver_pins {*}$from_pins
    }
    foreach pin $driver_pins {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && $net ne "NULL"} {
            lappend nets [get_full_name $net]
        }
    }
    foreach net [lsort -unique $nets] {
        add_net_wire $net
    }
    set total 0.0
    dict for {layer length} $layer_length {
        set total [expr {$total + $length}]
    }
    if {$total > 0} {
        set held_share -
        if {[llength $held]} {
            set share [expr {100.0 * [pair_length $layer_length $held] / $total}]
            if {$share < $held_share_floor} {
                lappend problems [format "%s, %s: %.0f%% of the wire on %s, under %.0f%%" $bus $name $share [join $held /] $held_share_floor]
            }
            set held_share [format "%.0f%%" $share]
        }
        set most_pair {}
        set most_length -1.0
        foreach pair $layer_pairs {
            set length [pair_length $layer_length $pair]
            if {$length > $most_length} {
                set most_pair $pair
                set most_length $length
            }
        }
        set most_wire [format "%s %.0f%%" [join $most_pair /] [expr {100.0 * $most_length / $total}]]
    } else {
        set held_share -
        set most_wire "unrouted"
        if {$routed_nets > 0} {
            lappend problems "$bus, $name: no routed wire"
        }
    }

    # Worst setup slack at SS and hold slack at FF
    set slacks {}
    foreach {delay corner} {max ss min ff} {
        set paths [find_timing_paths -from $from -to $to_pins -path_delay $delay -corner $corner -group_path_count 1]
        if {![llength $paths]} {
            lappend problems "$bus, $name: no timed $delay path between the stations at $corner"
            lappend slacks -
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        if {$slack < 0} {
            lappend problems "$bus, $name: worst [expr {$delay eq "max" ? "setup" : "hold"}] slack $slack ps at $corner"
        }
        lappend slacks [format "%.1f" $slack]
    }
    lappend rows [list $bus $name "$from_count -> $to_count" [held_label $held] $held_share $most_wire $repeaters {*}$slacks]
}

# TABLE
set handle [open $table_file w]
puts $handle "Bus plan of [file tail $def_file] ($basis)"
puts $handle ""
set format "%-22s %-38s %-23s %-7s %7s %-13s %9s %9s %9s"
puts $handle [format $format Bus Segment Stations "Held to" "Held" "Most wire on" Repeaters "Setup SS" "Hold FF"]
foreach row $rows {
    puts $handle [format $format {*}$row]
}
puts $handle ""
puts $handle "Held to is the pair that the routing stages hold the segment to, and Held the share of its wire there."
puts $handle "Most wire on is the pair of adjacent layers that carries most of the wire. Slacks are in ps."
close $handle
set handle [open $table_file]
puts [read $handle]
close $handle

# The same table for the documents, when asked for
if {[info exists ::env(BUS_PLAN_RST)] && $::env(BUS_PLAN_RST) ne ""} {
    set run [expr {[info exists ::env(BUS_PLAN_RUN)] ? $::env(BUS_PLAN_RUN) : [file tail $def_file]}]
    set handle [open $::env(BUS_PLAN_RST) w]
    puts $handle ".. list-table:: Bus plan, run $run"
    puts $handle "   :header-rows: 1"
    puts $handle "   :widths: 13 20 18 7 7 9 9 8 8"
    puts $handle ""
    set heading {Bus Segment Stations "Held to" "Share held" "Most wire on" Repeaters "Setup, SS" "Hold, FF"}
    foreach row [linsert $rows 0 $heading] {
        lassign $row bus name stations held share most repeaters setup hold
        set name [string map {tbus_in ``tbus_in`` tbus_out ``tbus_out``} $name]
        set stations [string map {" -> " " to "} $stations]
        regsub -all {(\d)(\d{3})\M} $stations {\1,\2} stations
        foreach slack {setup hold} {
            if {[string is double -strict [set $slack]] && [set $slack] >= 0} {
                set $slack "+[set $slack]"
            }
        }
        set held [string map {none "not held"} $held]
        set first 1
        foreach cell [list $bus $name $stations $held $share $most $repeaters $setup $hold] {
            if {$cell eq "-"} {
                set cell "n/a"
            }
            puts $handle [format "   %s %s" [expr {$first ? "* -" : "  -"}] $cell]
            set first 0
        }
    }
    close $handle
}

# VERDICT
foreach problem $problems {
    puts "bus_plan: $problem"
}
if {$routed_nets == 0} {
    lappend problems "placed database"
    puts "FAIL bus_plan: estimate on the placed database; the plan is measured on the routed one"
    exit 1
}
if {[llength $problems]} {
    puts "FAIL bus_plan: [llength $problems] of [llength $segments] segments fail"
    exit 1
}
puts "PASS bus_plan: [llength $segments] segments, every station found and every slack met ($basis)"
