source $::env(FLOW_DIR)/setup_corners.tcl
set ::clock_tree_built 1
set started [clock milliseconds]

# SETTINGS
# A hold cell goes where every endpoint that it feeds keeps hold_floor plus guard in every scene
# without it. The guard covers the wires that the removal changes and the difference between
# this timing and sign-off's at FF, which read hold up to 5.5 ps lower at single endpoints
# (0.6 ps on average) on the same layouts. Its driver then takes the cell's loads
# and slows a little, so the paths through the driver need setup_guard over setup_floor at SS.
# Setup keeps setup_floor at SS, or what it had before where that was less, and so does hold.
set removal_from 5_4_vt
set removal_to 5_5_hold_removal
set hold_floor 5.0
set setup_floor 35.0
set guard 6.0
set setup_guard 5.0
set endpoint_limit 64
foreach {name variable} {FLOW_REMOVAL_HOLD_FLOOR hold_floor FLOW_REMOVAL_SETUP_FLOOR setup_floor
        FLOW_REMOVAL_GUARD guard FLOW_REMOVAL_SETUP_GUARD setup_guard} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
puts "removal: $removal_from to $removal_to, hold floor $hold_floor ps, setup floor $setup_floor ps, guard $guard ps"

load_stage $removal_from
set_signal_layers
set block [ord::get_db_block]

# MODES ON EXTRACTED WIRES
# As in the threshold-voltage stage: the functional mode keeps the corners ss and ff, and scan
# shift gets two scenes of its own.
proc read_routed_parasitics {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::results/$name.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $::results/$name.spef
    }
    read_spef -name $name $::results/$name.spef
}
read_routed_parasitics ${removal_to}_before

set_mode func
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set ss_libraries {}
set ff_libraries {}
foreach library [get_libs *] {
    set file [get_property $library filename]
    if {![string match *_FF_* $file]} {
        lappend ss_libraries $file
    }
    if {![string match *_SS_* $file]} {
        lappend ff_libraries $file
    }
}

# The port budgets count from the register nearest the mean clock arrival, chosen when the
# constraints are read, so the modes are read again on the new wires for the checks.
proc add_mode {mode sdc parasitics} {
    set_mode $mode
    define_scene ${mode}_ss -mode $mode -liberty $::ss_libraries -spef $parasitics
    define_scene ${mode}_ff -mode $mode -liberty $::ff_libraries -spef $parasitics
    read_constraints $sdc
    set_propagated_clock [all_clocks]
}

proc use_modes {func shift} {
    set ::modes [list $func $shift]
    set ::func_fast [expr {$func eq "func" ? "ff" : "${func}_ff"}]
    set ::func_slow [expr {$func eq "func" ? "ss" : "${func}_ss"}]
    set ::shift_fast ${shift}_ff
    set ::shift_slow ${shift}_ss
    set ::setup_scenes [list $::func_slow $::shift_slow]
    set ::hold_scenes [list $::func_slow $::func_fast $::shift_slow $::shift_fast]
    set ::fast_scenes [list $::func_fast $::shift_fast]
    set ::slow_scenes [list $::func_slow $::shift_slow]
}
add_mode shift $::env(FLOW_SHIFT_SDC) ${removal_to}_before
use_modes func shift

# ENDPOINT SLACKS
# The worst slack of each endpoint under a bound over the given scenes.
proc endpoint_slacks {delay scenes limit} {
    set slacks [dict create]
    foreach end [find_timing_paths -path_delay $delay -scenes $scenes -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $limit] {
        set name [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }
    return $slacks
}

proc worst {slacks} {
    set value ""
    dict for {name slack} $slacks {
        if {$value eq "" || $slack < $value} {
            set value $slack
        }
    }
    return $value
}

# The hold cells, by the endpoint class of cell_roles: macro inputs, scan hops, port inputs and
# register to register, the first that applies.
proc hold_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![regexp {^hold[0-9]+$} $name]} continue
        if {![regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]} continue
        lappend cells $inst
    }
    return $cells
}

proc pin_of {inst io} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        if {$io eq "output" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc hold_class {inst} {
    set ends [get_fanout -from [sta_pin [pin_of $inst output]] -endpoints_only -flat]
    set scan 0
    foreach pin $ends {
        if {[$pin is_top_level_port]} continue
        set cell [get_cells -of_objects $pin]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            return macro
        }
        if {[get_property $pin lib_pin_name] eq "SI" || [string match scan_lockup_* [get_full_name $cell]]} {
            set scan 1
        }
    }
    if {$scan} {
        return scan
    }
    if {[port_fed $inst]} {
        return port
    }
    return register
}

proc port_fed {inst} {
    foreach start [get_fanin -to [sta_pin [pin_of $inst input]] -startpoints_only -flat] {
        if {[$start is_top_level_port] && [sta::pin_case_logic_value $start] eq "X"} {
            return 1
        }
    }
    return 0
}

proc class_counts {classes} {
    set counts [dict create macro 0 scan 0 port 0 register 0]
    foreach class $classes {
        dict incr counts $class
    }
    return $counts
}

proc summary {label} {
    puts [format "removal summary %-7s setup at SS %.1f ps, hold at FF %.1f ps (func %.1f, shift %.1f), hold at SS %.1f ps" \
        $label [worst [endpoint_slacks max $::setup_scenes 1000]] [worst [endpoint_slacks min $::fast_scenes 1000]] \
        [worst [endpoint_slacks min $::func_fast 1000]] [worst [endpoint_slacks min $::shift_fast 1000]] \
        [worst [endpoint_slacks min $::slow_scenes 1000]]]
}

# SLEW AND CAPACITANCE
# Violations of the Liberty limits in both modes, counted from the timer's report.
proc electrical_violations {name} {
    set report $::results/${name}_electrical.rpt
    lassign $::modes func shift
    set_mode $func
    report_check_types -max_slew -max_capacitance -violators > $report
    set_mode $shift
    report_check_types -max_slew -max_capacitance -violators >> $report
    set handle [open $report]
    set count [regexp -all -line {VIOLATED} [read $handle]]
    close $handle
    return $count
}
set electrical_before [electrical_violations ${removal_to}_before]

set setup_before [endpoint_slacks max $setup_scenes $setup_floor]
set hold_before [endpoint_slacks min $hold_scenes $hold_floor]
summary before

# BUDGETS
# Each endpoint has the hold slack over the floor that it can give up, at FF and at SS. An
# endpoint with more than the window counts as having the window.
set window 300.0
set budget_fast [dict create]
dict for {name slack} [endpoint_slacks min $fast_scenes [expr {$hold_floor + $window}]] {
    dict set budget_fast $name [expr {$slack - $hold_floor}]
}
set budget_slow [dict create]
dict for {name slack} [endpoint_slacks min $slow_scenes [expr {$hold_floor + $window}]] {
    dict set budget_slow $name [expr {$slack - $hold_floor}]
}

proc budget {budgets name} {
    if {[dict exists $budgets $name]} {
        return [dict get $budgets $name]
    }
    return $::window
}

proc cell_delay {delay scene input output} {
    set input_name [get_full_name [sta_pin $input]]
    set output_name [get_full_name [sta_pin $output]]
    set path [find_timing_paths -path_delay $delay -scenes $scene -through [sta_pin $output] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path]} {
        return ""
    }
    foreach point [get_property [lindex $path 0] points] {
        set pin_name [get_full_name [get_property $point pin]]
        if {$pin_name eq $input_name} {
            set from [get_property $point arrival]
        } elseif {$pin_name eq $output_name} {
            set to [get_property $point arrival]
        }
    }
    if {![info exists from] || ![info exists to]} {
        return ""
    }
    expr {$to - $from}
}

# The worst setup slack at SS through the driver of a net.
proc driver_setup_slack {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [sta_pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers [get_ports [$bterm getName]]
        }
    }
    set worst 1e6
    foreach driver $drivers {
        foreach path [find_timing_paths -path_delay max -scenes $::setup_scenes -through $driver -group_path_count 1 -endpoint_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

# CANDIDATES
# A cell's delay at FF is the step of the early arrival across it, and at SS the step of the
# late arrival, which is larger than the early one at SS. Removing the cell takes that much off
# every path through it, so off each endpoint that it feeds at most. Spare and dont-touch cells,
# cells that drive a port or are driven by one, and cells that feed more than endpoint_limit
# endpoints stay. A cell on a port net is that port's buffer: without it, logic would meet the
# port directly (scan_en lost its buffer so once, where the case on the SE pins leaves that path
# untimed and the stage had counted the cell as a register-to-register hold cell).
# Cells on paths from an input port or to an output port stay too. Those budgets count from the
# register nearest the mean clock arrival, which each session chooses anew on its own wires, so
# the hold of a port path can move by several ps between this stage and the final one.
set_mode func
set candidates {}
set classes_before {}
set class_of [dict create]
foreach inst [hold_cells] {
    set name [$inst getName]
    set class [hold_class $inst]
    lappend classes_before $class
    dict set class_of $name $class
    if {[$inst isDoNotTouch] || [string match spare_* $name]} continue
    set input [pin_of $inst input]
    set output [pin_of $inst output]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[llength [[$output getNet] getBTerms]] || [llength [[$input getNet] getBTerms]]} continue
    if {$class eq "port" || [port_fed $inst]} continue
    set end_pins [get_fanout -from [sta_pin $output] -endpoints_only -flat]
    if {![llength $end_pins] || [llength $end_pins] > $endpoint_limit} continue
    set to_port 0
    foreach pin $end_pins {
        if {[$pin is_top_level_port]} {
            set to_port 1
        }
    }
    if {$to_port} continue
    set ends [lmap pin $end_pins {get_full_name $pin}]
    if {[driver_setup_slack [$input getNet]] < $setup_floor + $setup_guard} continue
    set fast [cell_delay min ff $input $output]
    set slow [cell_delay max ss $input $output]
    if {$fast eq "" || $slow eq ""} continue
    lappend candidates [list $name [lsearch {macro scan port register} $class] $fast $slow $ends]
}
puts "removal: hold cells by class before: [class_counts $classes_before]"

# Macro inputs first, then scan hops, port inputs and register to register; within a class the
# shortest delay first, which frees the most cells for a given budget.
set chosen {}
set removed_classes {}
foreach candidate [lsort -integer -index 1 [lsort -real -index 2 $candidates]] {
    lassign $candidate name class_index fast slow ends
    set fits 1
    foreach end $ends {
        if {[budget $budget_fast $end] - $fast < $guard || [budget $budget_slow $end] - $slow < $guard} {
            set fits 0
            break
        }
    }
    if {!$fits} continue
    foreach end $ends {
        dict set budget_fast $end [expr {[budget $budget_fast $end] - $fast}]
        dict set budget_slow $end [expr {[budget $budget_slow $end] - $slow}]
    }
    lappend chosen $name
    lappend removed_classes [dict get $class_of $name]
}
puts "removal: [llength $candidates] candidates, [llength $chosen] chosen: [class_counts $removed_classes]"

# ECO ON THE ROUTED DATABASE
# Each chosen cell's output net is joined to its input net and the cell is deleted. The joined
# nets lose their wires and are routed again; the rest of the routing stays.
run_hook bus_layers
global_route
global_route -start_incremental
set touched [dict create]
foreach name $chosen {
    set inst [$block findInst $name]
    set input_net [[pin_of $inst input] getNet]
    set output_net [[pin_of $inst output] getNet]
    foreach net [list $input_net $output_net] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] in {SIGNAL CLOCK}} {
            $iterm disconnect
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    dict set touched [$input_net getName] 1
}
puts "removal: [llength $chosen] cells removed, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $results/${removal_to}_drc.rpt -verbose 1
check_placement -verbose
set antenna_violations [check_antennas -report_file $results/${removal_to}_antenna.rpt]
if {$antenna_violations} {
    error "removal: $antenna_violations antenna violations"
}
check_wiring

# CHECKS ON THE NEW WIRES
read_routed_parasitics $removal_to
add_mode func_after $::env(FLOW_SDC) $removal_to
add_mode shift_after $::env(FLOW_SHIFT_SDC) $removal_to
use_modes func_after shift_after
summary after

proc failing {delay scenes floor before} {
    set failing {}
    dict for {name slack} [endpoint_slacks $delay $scenes $floor] {
        set limit $floor
        if {[dict exists $before $name]} {
            set limit [expr {min($floor, [dict get $before $name])}]
        }
        if {$slack < $limit - 0.01} {
            lappend failing [format "%s %.1f ps" $name $slack]
        }
    }
    return $failing
}
# SETUP TOUCH-UP
# The rerouted nets change the coupling of their neighbours, and the threshold-voltage stage
# leaves many paths at the setup floor, so a few can fall a fraction of a ps under it. Cells on
# such a path go one flavor faster, longest delay first, until the estimated gain covers the
# shortfall: RVT to LVT saves about 22% of an arc and LVT to SLVT about 16%. A swap keeps the
# footprint, which the threshold-voltage stage compared for every cell of the kit in use, so the
# wires stay. Registers, hold cells, spare and dont-touch cells keep their flavor.
proc raise_setup {round} {
    set speedup {R 0.22 L 0.16}
    set faster {R L L SL}
    set raised 0
    set shortfalls 0
    dict for {name slack} [endpoint_slacks max $::setup_scenes $::setup_floor] {
        set limit $::setup_floor
        if {[dict exists $::setup_before $name]} {
            set limit [expr {min($::setup_floor, [dict get $::setup_before $name])}]
        }
        if {$slack >= $limit - 0.01} continue
        incr shortfalls
        set need [expr {$limit - $slack + 1.0}]
        set end [get_ports -quiet $name]
        if {![llength $end]} {
            set end [get_pins $name]
        }
        set path [lindex [find_timing_paths -path_delay max -scenes $::setup_scenes -to $end \
            -group_path_count 1 -endpoint_path_count 1] 0]
        set steps {}
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
                set cell [get_cells -of_objects $pin]
                set cell_name [get_full_name $cell]
                if {![get_property $cell is_sequential] && ![regexp {^(hold[0-9]+|spare_)} $cell_name]
                        && ![[sta::sta_to_db_inst $cell] isDoNotTouch]
                        && [regexp {^(.+)_ASAP7_75t_(L|R)$} [get_property $cell ref_name] -> base flavor]} {
                    lappend steps [list $cell_name $base $flavor [expr {$arrival - $previous}]]
                }
            }
            set previous $arrival
        }
        set gain 0.0
        foreach step [lsort -real -decreasing -index 3 $steps] {
            if {$gain >= $need} break
            lassign $step cell_name base flavor delay
            replace_cell $cell_name ${base}_ASAP7_75t_[dict get $faster $flavor]
            set gain [expr {$gain + $delay * [dict get $speedup $flavor]}]
            incr raised
        }
    }
    if {$shortfalls} {
        puts "removal: setup round $round, $shortfalls endpoints under the floor, $raised cells one flavor faster"
    }
    return $raised
}
for {set round 1} {$round <= 3} {incr round} {
    if {![raise_setup $round]} break
}

set setup_open [failing max $setup_scenes $setup_floor $setup_before]
set hold_open [failing min $hold_scenes $hold_floor $hold_before]
set_mode func_after
set classes_after {}
foreach inst [hold_cells] {
    lappend classes_after [hold_class $inst]
}
puts "removal: hold cells by class after: [class_counts $classes_after]"
set electrical_after [electrical_violations $removal_to]
puts "removal: slew and capacitance violations before $electrical_before, after $electrical_after"
puts [format "removal: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

set failed {}
if {[llength $setup_open]} {
    lappend failed "[llength $setup_open] setup endpoints under the floor, first [lrange $setup_open 0 2]"
}
if {[llength $hold_open]} {
    lappend failed "[llength $hold_open] hold endpoints under the floor, first [lrange $hold_open 0 2]"
}
if {$electrical_after > $electrical_before} {
    lappend failed "slew or capacitance violations rose from $electrical_before to $electrical_after, see ${removal_to}_electrical.rpt"
}
if {[llength $failed]} {
    error "removal: [join $failed {; }]"
}

set_mode func
report_stage_timing $removal_to
save_stage $removal_to
