set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64}

proc stop {message} {
    puts "FAIL clock_lead: $message"
    exit 1
}

# INPUTS
foreach {variable what} {CLOCK_LEAD_DEF DEF CLOCK_LEAD_SPEF SPEF CLOCK_LEAD_SDC constraints CLOCK_LEAD_SPREAD_MAX_PS "spread bound"
        CLOCK_LEAD_LOCKUP_MAX_UM "lockup hop bound"} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        stop "no $what given ($variable)"
    }
}
foreach variable {CLOCK_LEAD_DEF CLOCK_LEAD_SPEF CLOCK_LEAD_SDC} {
    if {![file isfile $::env($variable)] || [file size $::env($variable)] == 0} {
        stop "no file at $::env($variable)"
    }
}
if {![string is double -strict $::env(CLOCK_LEAD_SPREAD_MAX_PS)]} {
    stop "CLOCK_LEAD_SPREAD_MAX_PS is not a number: $::env(CLOCK_LEAD_SPREAD_MAX_PS)"
}
if {![string is double -strict $::env(CLOCK_LEAD_LOCKUP_MAX_UM)]} {
    stop "CLOCK_LEAD_LOCKUP_MAX_UM is not a number: $::env(CLOCK_LEAD_LOCKUP_MAX_UM)"
}

# DERIVATION
# The terms of the lead range (specification, Release 1.3, Macro clock branches), in ps.
set macro_hold 50.0
set hold_uncertainty 8.0
set launch_clock_to_output {ff 28.0 ss 52.0}
set derate 0.05
set hold_goal 5.0
set setup_goal 25.0

# LAYOUT AT SS AND FF
suppress_message STA 1212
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
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
if {[catch {read_def $::env(CLOCK_LEAD_DEF)} message]} {
    stop "the DEF does not read: $message"
}
foreach corner {ss ff} {
    read_spef -corner $corner $::env(CLOCK_LEAD_SPEF)
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CLOCK_LEAD_SDC)} message]} {
    stop "the constraints do not read: $message"
}
set_propagated_clock [all_clocks]

# CLOCK ARRIVALS
# The rising edge of core_clk at a pin, midway between early and late, in ps by corner.
proc arrival {pin} {
    set found {}
    foreach corner {ss ff} {
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
        set head "(core_clk ^) r "
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            stop "no rising core_clk edge at [get_full_name $pin] at $corner"
        }
        dict set found $corner [expr {($early + $late) / 2.0}]
    }
    return $found
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Worst slack in ps of the paths that the options select at one corner, or "" without a path.
proc worst_slack {side corner args} {
    set paths [find_timing_paths -path_delay $side -corner $corner {*}$args]
    if {![llength $paths]} {
        return ""
    }
    sta::time_sta_ui [[lindex $paths 0] slack]
}

set root ""
foreach pin [get_pins -quiet -of_objects [get_nets -quiet core_clk] -filter "direction == input"] {
    set root [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
}
if {$root eq ""} {
    stop "core_clk has no root buffer"
}
set root_arrival [arrival $root]

# REGISTERS OF CORE_CLK
# Rising-edge scan flops and flops on core_clk, macros and clock gates left out. The east and
# middle through-bus stations are clocked ahead on purpose and stay out of the spread.
set core_registers {}
foreach cell [all_registers -rise_clock core_clk -edge_triggered] {
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        dict set core_registers [get_full_name $cell] $cell
    }
}
if {![dict size $core_registers]} {
    stop "no core_clk register"
}

# MACRO LEADS
set macros [get_cells -quiet -filter "ref_name =~ fake*"]
if {[llength $macros] != 14} {
    stop "[llength $macros] macros found, 14 expected"
}
set failures {}
puts [format "%-44s %7s %7s %7s   %7s %7s %7s  %s" Macro "FF low" "FF lead" "FF high" "SS low" "SS lead" "SS high" "Launching"]
foreach macro $macros {
    set name [get_full_name $macro]
    set clocks {}
    set inputs {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend clocks $pin
        } else {
            lappend inputs $pin
        }
    }
    if {![llength $clocks]} {
        stop "$name has no clock pin"
    }
    set launch {ss {} ff {}}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
        if {![dict exists $core_registers [get_full_name $cell]]} continue
        foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
            dict for {corner time} [arrival $pin] {
                dict lappend launch $corner $time
            }
        }
    }
    if {![llength [dict get $launch ff]]} {
        stop "$name has no launching core_clk register"
    }
    set macro_arrival {ss -1e9 ff -1e9}
    foreach pin $clocks {
        dict for {corner time} [arrival $pin] {
            dict set macro_arrival $corner [expr {max([dict get $macro_arrival $corner], $time)}]
        }
    }
    set hold_out {}
    set setup_in {}
    foreach corner {ss ff} {
        dict set hold_out $corner [worst_slack min $corner -from $macro]
        dict set setup_in $corner [worst_slack max $corner -to $inputs]
        if {[dict get $hold_out $corner] eq "" || [dict get $setup_in $corner] eq ""} {
            stop "$name has no timed path at its outputs or inputs at $corner"
        }
    }

    # The lower end covers the macro's hold without repair; the upper end keeps hold at the
    # outputs and setup at the inputs at their goals, since the lead moves both one for one.
    set row [format "%-44s" $name]
    foreach corner {ff ss} {
        set times [dict get $launch $corner]
        set launch_mean [mean $times]
        set spread [expr {$launch_mean - [tcl::mathfunc::min {*}$times]}]
        set derates [expr {$derate * ($launch_mean - [dict get $root_arrival $corner]) \
            + $derate * ([dict get $macro_arrival $corner] - [dict get $root_arrival $corner])}]
        set lead [expr {$launch_mean - [dict get $macro_arrival $corner]}]
        set low [expr {$macro_hold + $hold_uncertainty - [dict get $launch_clock_to_output $corner] + $spread + $derates}]
        set high [expr {$lead + min([dict get $hold_out $corner] - $hold_goal, [dict get $setup_in $corner] - $setup_goal)}]
        append row [format " %7.1f %7.1f %7.1f  " $low $lead $high]
        if {$lead < $low || $lead > $high} {
            lappend failures [format "%s lead %.1f ps at %s outside %.1f to %.1f ps" $name $lead [string toupper $corner] $low $high]
        }
    }
    puts "$row [llength [dict get $launch ff]]"
}

# REGISTER ARRIVAL SPREAD AT FF
set early ""
set late ""
set counted 0
dict for {name cell} $core_registers {
    if {[regexp {^u_through_bus\.(east|middle)_q} $name]} continue
    set time [dict get [arrival [get_pins -of_objects $cell -filter "is_clock == 1"]] ff]
    if {$early eq "" || $time < [lindex $early 0]} {
        set early [list $time $name]
    }
    if {$late eq "" || $time > [lindex $late 0]} {
        set late [list $time $name]
    }
    incr counted
}
set spread [expr {[lindex $late 0] - [lindex $early 0]}]
puts [format "register arrival at FF: %d core_clk registers, earliest %.1f ps (%s), latest %.1f ps (%s), spread %.1f ps, bound %.1f ps" \
    $counted [lindex $early 0] [lindex $early 1] [lindex $late 0] [lindex $late 1] $spread $::env(CLOCK_LEAD_SPREAD_MAX_PS)]
if {$spread > $::env(CLOCK_LEAD_SPREAD_MAX_PS)} {
    lappend failures [format "register arrival spread at FF %.1f ps over %.1f ps" $spread $::env(CLOCK_LEAD_SPREAD_MAX_PS)]
}

# LOCKUP LATCH
# The latch of chain 0 and the flop that its Q feeds, by the distance between their origins.
set block [ord::get_db_block]
set latches [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] scan_lockup_*]
if {[llength $latches] != 1} {
    lappend failures "[llength $latches] lockup latches where chain 0 has one"
} else {
    set latch [$block findInst [lindex $latches 0]]
    set next {}
    foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend next [$iterm getInst]
        }
    }
    if {[llength $next] != 1} {
        lappend failures "the lockup latch feeds [llength $next] scan inputs"
    } else {
        lassign [$latch getLocation] latch_x latch_y
        lassign [[lindex $next 0] getLocation] next_x next_y
        set hop [expr {(abs($latch_x - $next_x) + abs($latch_y - $next_y)) / double([$block getDbUnitsPerMicron])}]
        puts [format "lockup latch: %s to %s, %.1f um, bound %.1f um" [$latch getName] [[lindex $next 0] getName] $hop $::env(CLOCK_LEAD_LOCKUP_MAX_UM)]
        if {$hop > $::env(CLOCK_LEAD_LOCKUP_MAX_UM)} {
            lappend failures [format "lockup latch %.1f um from its next flop, over %.1f um" $hop $::env(CLOCK_LEAD_LOCKUP_MAX_UM)]
        }
    }
}

if {[llength $failures]} {
    puts "FAIL clock_lead: [join $failures {; }]"
    exit 1
}
puts [format "PASS clock_lead: 14 macro leads within their ranges at FF and SS, register arrival spread at FF %.1f ps, lockup hop %.1f um" $spread $hop]
