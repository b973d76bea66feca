source $::env(FLOW_DIR)/setup_corners.tcl
set ::clock_tree_built 1
set started [clock milliseconds]

# SETTINGS
# Every setup path keeps setup_floor at SS after the swaps, or what it had before where that was
# less. Hold keeps hold_floor in every scene, or what it had before where that was less.
set vt_from 5_3_eco
set vt_to 5_4_vt
set setup_floor 35.0
set hold_floor 5.0
set slvt_share 0.28
set swap_registers 1
foreach {name variable} {FLOW_VT_FROM vt_from FLOW_VT_TO vt_to FLOW_VT_SETUP_FLOOR setup_floor
        FLOW_VT_HOLD_FLOOR hold_floor FLOW_VT_REGISTERS swap_registers} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
puts "vt: $vt_from to $vt_to, setup floor $setup_floor ps, hold floor $hold_floor ps, registers [expr {$swap_registers ? {swapped} : {kept}}]"

load_stage $vt_from
set block [ord::get_db_block]

# RVT VIEWS
# A database written before the RVT cells joined the flow holds only the LVT and SLVT cell
# libraries, and read_db puts them in place of those that setup read, so the RVT LEF is read again.
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_R] eq "NULL"} {
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
unset_dont_use [get_lib_cells */*_ASAP7_75t_R]

# PARASITICS
# A routed database is timed on its extracted wires, as at sign-off. A swap keeps every wire, so
# the extraction holds to the end.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/$vt_to.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $results/$vt_to.spef
    }
    read_spef -name routed $results/$vt_to.spef
} else {
    estimate_parasitics -placement
}

# MODES
# The functional mode keeps the corners ss and ff; scan shift gets two scenes of its own.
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
set scene_parasitics [expr {$routed ? {-spef routed} : {}}]
set scenes [dict create func {ss ff}]

# The port budgets count from the register whose clock arrives nearest the mean, chosen when the
# constraints are read, and the common clock path to it sets their pessimism removal. A swapped
# register loads the tree a little differently and can move that choice, so the modes are read
# again once the swaps settle, as later stages and sign-off will read them.
proc add_mode {mode sdc} {
    global ss_libraries ff_libraries scene_parasitics scenes routed
    set_mode $mode
    define_scene ${mode}_ss -mode $mode -liberty $ss_libraries {*}$scene_parasitics
    define_scene ${mode}_ff -mode $mode -liberty $ff_libraries {*}$scene_parasitics
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    if {!$routed} {
        estimate_parasitics -placement
    }
    dict set scenes $mode [list ${mode}_ss ${mode}_ff]
}
add_mode shift $::env(FLOW_SHIFT_SDC)
set active_scenes {ss ff shift_ss shift_ff}

# SCAN HOPS IN SHIFT
# Every scan input of a scan flop must end a hold path in shift, behind clock gates too.
set scan_inputs [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SI && full_name !~ spare_*"]
set timed_hops [dict create]
foreach end [find_timing_paths -path_delay min -scenes shift_ff -to $scan_inputs -group_path_count 1000000 -endpoint_path_count 1] {
    dict set timed_hops [get_full_name [get_property $end endpoint]] 1
}
puts "vt: [dict size $timed_hops] of [llength $scan_inputs] scan hops timed for hold in shift"
if {[dict size $timed_hops] != [llength $scan_inputs]} {
    error "vt: [expr {[llength $scan_inputs] - [dict size $timed_hops]}] scan hops have no hold path in shift"
}

# FOOTPRINTS
# A cell changes only to a flavor with the same size, site, pins, pin shapes and blockages, so
# that the routed wires stay valid. The implant layers name the flavor, so only their boxes are
# compared.
proc footprint {master} {
    set shape [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
    set terms {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend terms [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] [lsort $boxes]]
    }
    lappend shape [lsort -index 0 $terms]
    set obstructions {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        set kind [$layer getType]
        lappend obstructions [list [expr {$kind eq "IMPLANT" ? $kind : [$layer getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend shape [lsort $obstructions]
}

proc flavor_of {master_name} {
    if {[regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master_name -> base flavor]} {
        return [list $base $flavor]
    }
    return {}
}

set flavors_by_base [dict create]
set refused {}
foreach inst [$block getInsts] {
    set parts [flavor_of [[$inst getMaster] getName]]
    if {![llength $parts]} continue
    lassign $parts base flavor
    if {[dict exists $flavors_by_base $base]} continue
    set reference [footprint [$inst getMaster]]
    set allowed {}
    foreach candidate {R L SL} {
        set name ${base}_ASAP7_75t_$candidate
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL" || [llength [get_lib_cells -quiet */$name]] != 2} continue
        if {[footprint $master] ne $reference} {
            lappend refused $name
            continue
        }
        lappend allowed $candidate
    }
    dict set flavors_by_base $base $allowed
}
puts "vt: footprints of [dict size $flavors_by_base] cells compared, [llength $refused] flavors refused: [lsort $refused]"

# CLOCK NETWORK
# Every cell that a clock passes on its way from its port to the registers: the tree's buffers,
# the clock gates and any other gate on the way. The registers and macros end the trace.
set clock_cells [dict create]
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend queue [[$block findBTerm [get_full_name $source]] getNet]
    }
}
set traced [dict create]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $traced [$net getName]]} continue
    dict set traced [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set cell [get_cells [$inst getName]]
        if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} continue
        dict set clock_cells [get_full_name $cell] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

# METASTABLE STAGES
# The stages of the synchronizers and reset synchronizers and the lockup latch keep their flavor,
# since a slower flop resolves metastability more slowly. They are found by structure. A register
# that captures from a register of another clock, and whose output reaches the data pin of
# exactly one register and no port or macro, is a first stage, and that register is its second.
# A register whose asynchronous clear or preset comes from an input port is a reset synchronizer
# stage. Every latch outside the clock gates is a lockup latch.
proc register_clocks {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
        }
    }
    return {}
}

proc data_endpoints {cell} {
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set found {}
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        if {[get_property $pin lib_pin_name] ne "SI"} {
            lappend found $pin
        }
    }
    return $found
}

set_mode func
set registers_by_clock [dict create]
foreach cell [all_registers -edge_triggered] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    set clocks [register_clocks $cell]
    if {[llength $clocks] == 1} {
        dict lappend registers_by_clock $clocks $cell
    }
}
set largest ""
dict for {clock cells} $registers_by_clock {
    if {$largest eq "" || [llength $cells] > [llength [dict get $registers_by_clock $largest]]} {
        set largest $clock
    }
}
set capturing [dict create]
dict for {clock cells} $registers_by_clock {
    if {$clock eq $largest} continue
    foreach cell $cells {
        set data_inputs {}
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] ni {SI SE} && ![get_property $pin is_register_clock]} {
                lappend data_inputs $pin
            }
        }
        foreach start [get_fanin -to $data_inputs -startpoints_only -only_cells -flat] {
            set other [register_clocks $start]
            if {[llength $other] && $other ne $clock} {
                dict set capturing [get_full_name $cell] $cell
            }
        }
        foreach pin [data_endpoints $cell] {
            set end [get_cells -of_objects $pin]
            set other [register_clocks $end]
            if {[llength $other] && $other ne $clock} {
                dict set capturing [get_full_name $end] $end
            }
        }
    }
}
set metastable [dict create]
dict for {name cell} $capturing {
    set ends [data_endpoints $cell]
    set cells [lsort -unique [lmap pin $ends {get_full_name [get_cells -quiet -of_objects $pin]}]]
    if {[llength $cells] != 1 || [lindex $cells 0] eq ""} continue
    set second [get_cells [lindex $cells 0]]
    if {[[[sta::sta_to_db_inst $second] getMaster] isBlock]} continue
    dict set metastable $name 1
    dict set metastable [get_full_name $second] 1
}
foreach cell [all_registers -level_sensitive] {
    dict set metastable [get_full_name $cell] 1
}

proc is_asynchronous {pin} {
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    set found 0
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "recovery"} {
            set found 1
        }
    }
    $edges finish
    return $found
}

foreach cell [all_registers -edge_triggered] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![is_asynchronous $pin]} continue
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            if {[$start is_top_level_port]} {
                dict set metastable [get_full_name $cell] 1
            }
        }
    }
}
set_mode shift
puts "vt: [dict size $metastable] synchronizer stages and lockup latches: [lsort [dict keys $metastable]]"

# CELLS THAT MAY CHANGE
# The clock network keeps its cells. Registers change with the data paths when swap_registers
# is set; as RVT their clock pins load the tree about 3% less, which the propagated clocks below
# take into account. Taps, fillers, decaps, dont-touch cells and spare cells stay.
# The buffer tree of test_mode keeps its cells, since both modes hold the port by case analysis,
# so no scene here times its slews, while sign-off checks them. The shift mode holds the scan
# flops' SE pins rather than scan_en, so the scan_en tree is timed there and may change.
set constant_cells [dict create]
set queue [get_nets -of_objects [get_ports test_mode]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter {direction == input}] {
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} continue
        if {[dict exists $constant_cells [get_full_name $cell]]} continue
        dict set constant_cells [get_full_name $cell] 1
        lappend queue {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter {direction == output}]]
    }
}

# The scan_en tree's cells, and the worst slew at their pins, which only the shift scenes time.
proc scan_enable_tree {} {
    set cells [dict create]
    set worst ""
    set queue [get_nets -of_objects [get_ports scan_en]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach pin [get_pins -quiet -of_objects $net] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && ($worst eq "" || $slew > $worst)} {
                set worst $slew
            }
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} continue
            if {[dict exists $cells [get_full_name $cell]]} continue
            dict set cells [get_full_name $cell] [get_property $cell ref_name]
            lappend queue {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter {direction == output}]]
        }
    }
    set flavors [dict create R 0 L 0 SL 0]
    foreach master [dict values $cells] {
        dict incr flavors [lindex [flavor_of $master] 1]
    }
    if {$worst eq ""} {
        error "vt: no slew on the scan_en tree"
    }
    return [format "%d cells (RVT %d, LVT %d, SLVT %d), worst slew %.1f ps" [dict size $cells] \
        [dict get $flavors R] [dict get $flavors L] [dict get $flavors SL] $worst]
}
puts "vt: scan_en tree before [scan_enable_tree]"

set flavor_index {R 0 L 1 SL 2}
set original [dict create]
set current [dict create]
set allowed_by_cell [dict create]
set area_by_cell [dict create]
set kept [dict create clock 0 test_control 0 synchronizer 0 spare 0 register 0 dont_touch 0 single 0 physical 0]
set std_cells 0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set parts [flavor_of $master]
    if {![llength $parts]} continue
    lassign $parts base flavor
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
        dict incr kept physical
        continue
    }
    incr std_cells
    dict set current $name $flavor
    if {[dict exists $clock_cells $name]} {
        dict incr kept clock
        continue
    }
    if {[dict exists $constant_cells $name]} {
        dict incr kept test_control
        continue
    }
    if {[dict exists $metastable $name]} {
        dict incr kept synchronizer
        continue
    }
    if {[string match spare_* $name]} {
        dict incr kept spare
        continue
    }
    if {[get_property $cell is_sequential] && !$swap_registers} {
        dict incr kept register
        continue
    }
    if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} {
        dict incr kept dont_touch
        continue
    }
    set allowed [dict get $flavors_by_base $base]
    if {[llength $allowed] < 2 || $flavor ni $allowed} {
        dict incr kept single
        continue
    }
    dict set original $name $flavor
    dict set allowed_by_cell $name $allowed
    dict set area_by_cell $name [get_property $cell area]
}
set slvt_limit [expr {int(floor($slvt_share * $std_cells))}]
puts "vt: [dict size $original] of $std_cells cells may change; kept: $kept; SLVT limit $slvt_limit cells"

proc set_flavor {name flavor} {
    global current
    set master [get_property [get_cells $name] ref_name]
    lassign [flavor_of $master] base
    replace_cell $name ${base}_ASAP7_75t_$flavor
    dict set current $name $flavor
}

proc flavor_counts {} {
    set counts [dict create R 0 L 0 SL 0]
    dict for {name flavor} $::current {
        dict incr counts $flavor
    }
    return $counts
}

# TIMING SUMMARY
proc scene_worst_slack {delay scene} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc scene_total_negative_slack {delay scene} {
    set total 0.0
    foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $end slack]}]
    }
    return $total
}

proc summary {label} {
    set counts [flavor_counts]
    set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
    set line [format "vt summary %-6s RVT %6d  LVT %6d  SLVT %5d (%.2f%%)" $label \
        [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
    dict for {mode pair} $::scenes {
        lassign $pair setup hold
        if {$setup ni $::active_scenes} continue
        append line [format "  %s: setup WNS %.1f TNS %.1f hold %.1f (SS %.1f)" [regsub {_[0-9]+$} $mode {}] \
            [scene_worst_slack max $setup] [scene_total_negative_slack max $setup] [scene_worst_slack min $hold] \
            [scene_worst_slack min $setup]]
    }
    puts $line
}

# FLOORS BY ENDPOINT
# An endpoint that was already under a floor must only not get worse.
proc endpoint_slacks {delay limit} {
    set slacks [dict create]
    foreach end [find_timing_paths -path_delay $delay -scenes $::active_scenes -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $limit] {
        set name [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }
    return $slacks
}

set setup_before [endpoint_slacks max $setup_floor]
set hold_before [endpoint_slacks min $hold_floor]
puts "vt: [dict size $setup_before] setup and [dict size $hold_before] hold endpoints under their floor before the swaps"
summary before

proc failing_paths {delay floor before} {
    set failing {}
    foreach end [find_timing_paths -path_delay $delay -scenes $::active_scenes -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $floor -sort_by_slack] {
        set name [get_full_name [get_property $end endpoint]]
        set limit $floor
        if {[dict exists $before $name]} {
            set limit [expr {min($floor, [dict get $before $name])}]
        }
        set slack [get_property $end slack]
        if {$slack < $limit - 0.01} {
            lappend failing [list $end [expr {$limit - $slack}]]
        }
    }
    return $failing
}

# ALL TO RVT
# Each cell takes the slowest flavor whose footprint matches (the allowed flavors are listed
# slowest first), RVT wherever it is allowed.
foreach name [lsort [dict keys $original]] {
    set slowest [lindex [dict get $allowed_by_cell $name] 0]
    if {$slowest ne [dict get $current $name]} {
        set_flavor $name $slowest
    }
}
summary rvt

# SETUP RESTORE
# Each round takes the worst path into every endpoint under its floor and raises cells on it one
# flavor (RVT to LVT, then LVT to SLVT) until the estimated gain covers the shortfall. The gain
# of a cell is its delay on the path times the speed-up of the next flavor, from BUFx2 at SS:
# RVT to LVT saves about 22% of an arc, LVT to SLVT about 16%. Cells are taken by gain over
# area, as area stands for leakage within one flavor. Cells raised for one path count for the
# paths after it in the same round.
set speedup {R 0.22 L 0.16}

# A path starts at the output of its launch register, so the clock-to-output delay is taken from
# the arrival at the register's clock pin.
proc clock_arrival {cell arrival} {
    foreach pin [get_pins -of_objects [get_cells $cell]] {
        if {[get_property $pin is_register_clock]} {
            return [get_property $pin arrival_max]
        }
    }
    return $arrival
}
set next_flavor {R L L SL}
proc raise_setup {round} {
    global setup_floor setup_before speedup next_flavor current allowed_by_cell area_by_cell slvt_limit
    set failing [failing_paths max $setup_floor $setup_before]
    if {![llength $failing]} {
        return 0
    }
    set slvt [dict get [flavor_counts] SL]
    set raised [dict create]
    set stuck 0
    foreach entry $failing {
        lassign $entry end shortfall
        set need [expr {$shortfall + 1.0}]
        set credit 0.0
        set candidates {R {} L {}}
        set previous_arrival ""
        set previous_cell ""
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set pin_name [get_full_name $pin]
            set cell [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
            if {$previous_cell eq "" && $cell ne ""} {
                set previous_cell $cell
                set previous_arrival [clock_arrival $cell $arrival]
            }
            if {$cell ne "" && $cell eq $previous_cell && [dict exists $allowed_by_cell $cell]} {
                set delay [expr {$arrival - $previous_arrival}]
                if {[dict exists $raised $cell]} {
                    set credit [expr {$credit + $delay * [dict get $speedup [lindex [dict get $raised $cell] 0]]}]
                } else {
                    set flavor [dict get $current $cell]
                    if {[dict exists $speedup $flavor] && [dict get $next_flavor $flavor] in [dict get $allowed_by_cell $cell]} {
                        set gain [expr {$delay * [dict get $speedup $flavor]}]
                        dict lappend candidates $flavor [list $cell $gain [expr {$gain / [dict get $area_by_cell $cell]}]]
                    }
                }
            }
            set previous_cell $cell
            set previous_arrival $arrival
        }
        foreach flavor {R L} {
            foreach candidate [lsort -real -decreasing -index 2 [lsort -index 0 [dict get $candidates $flavor]]] {
                if {$credit >= $need} break
                lassign $candidate cell gain
                if {$flavor eq "L" && $slvt >= $slvt_limit} break
                if {$flavor eq "L"} {
                    incr slvt
                }
                dict set raised $cell [list $flavor $gain]
                set credit [expr {$credit + $gain}]
            }
        }
        if {$credit < $need} {
            incr stuck
        }
    }
    dict for {cell entry} $raised {
        set_flavor $cell [dict get $next_flavor [lindex $entry 0]]
    }
    puts [format "vt: setup round %d, %d endpoints under the floor (worst %.1f ps short), %d cells raised, %d paths short of cells" \
        $round [llength $failing] [lindex $failing 0 1] [dict size $raised] $stuck]
    return [dict size $raised]
}

# HOLD CHECK
# RVT slows the data paths, so hold mostly gains. A swapped register can still lose hold through
# its own hold time, and an SLVT cell from the setup rounds speeds its path, so on a path under
# the hold floor every swapped register and every cell faster than before return to their first
# flavor.
proc restore_hold {round} {
    global hold_floor hold_before original current flavor_index
    set failing [failing_paths min $hold_floor $hold_before]
    if {![llength $failing]} {
        return 0
    }
    set restored [dict create]
    foreach entry $failing {
        lassign $entry end shortfall
        foreach point [get_property $end points] {
            set pin_name [get_full_name [get_property $point pin]]
            set cell [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
            if {![dict exists $original $cell] || [dict get $current $cell] eq [dict get $original $cell]} continue
            set faster [expr {[dict get $flavor_index [dict get $current $cell]] > [dict get $flavor_index [dict get $original $cell]]}]
            if {$faster || [get_property [get_cells $cell] is_sequential]} {
                dict set restored $cell 1
            }
        }
    }
    foreach cell [dict keys $restored] {
        set_flavor $cell [dict get $original $cell]
    }
    puts [format "vt: hold round %d, %d endpoints under the floor (worst %.1f ps short), %d cells restored" \
        $round [llength $failing] [lindex $failing 0 1] [dict size $restored]]
    if {![dict size $restored]} {
        return -1
    }
    return [dict size $restored]
}

# The rounds stop when a pass of both raises and restores nothing.
proc settle {} {
    for {set pass 1} {$pass <= 4} {incr pass} {
        set changed 0
        for {set round 1} {$round <= 30} {incr round} {
            if {![raise_setup $round]} break
            incr changed
        }
        for {set round 1} {$round <= 10} {incr round} {
            if {[restore_hold $round] <= 0} break
            incr changed
        }
        if {!$changed} break
    }
}
settle

# LEAKAGE AT SS
# Batches are judged by the leakage of the cells that may change, from the SS views. The kit's
# flavors keep the same ratios at TT.
proc cell_leakage {} {
    set scene [sta::find_scene ss]
    set total 0.0
    foreach name [dict keys $::original] {
        set total [expr {$total + [lindex [sta::instance_power [get_cells $name] $scene] 2]}]
    }
    return $total
}

# LOWERING PASSES
# The rounds raise cells on estimates, so some LVT and SLVT cells end with slack to spare. A cell
# goes one flavor down where the slack through it exceeds the floor by twice its estimated loss,
# and the rounds then repair what that breaks, RVT cells first. A pass that leaks no less than
# before is taken back; the passes stop there or once a pass gains under 0.5%.
set slowdown {SL 0.19 L 0.28}
set lower_flavor {SL L L R}
proc lower_pass {pass} {
    global current original allowed_by_cell slowdown lower_flavor setup_floor
    set snapshot $current
    set leakage_before [cell_leakage]
    set lowered {}
    foreach name [lsort [dict keys $original]] {
        set flavor [dict get $current $name]
        if {![dict exists $lower_flavor $flavor] || [dict get $lower_flavor $flavor] ni [dict get $allowed_by_cell $name]} continue
        set slack ""
        set output_arrival ""
        set input_arrival ""
        set clock_arrival ""
        foreach pin [get_pins -of_objects [get_cells $name]] {
            set arrival [get_property $pin arrival_max]
            if {$arrival eq ""} continue
            if {[get_property $pin is_register_clock]} {
                set clock_arrival $arrival
            } elseif {[get_property $pin direction] eq "output"} {
                set pin_slack [get_property $pin slack_max]
                if {$slack eq "" || $pin_slack < $slack} {
                    set slack $pin_slack
                }
                if {$output_arrival eq "" || $arrival > $output_arrival} {
                    set output_arrival $arrival
                }
            } elseif {$input_arrival eq "" || $arrival > $input_arrival} {
                set input_arrival $arrival
            }
        }
        if {$clock_arrival ne ""} {
            set input_arrival $clock_arrival
        }
        if {$slack eq "" || $output_arrival eq "" || $input_arrival eq ""} continue
        set loss [expr {max(0.0, $output_arrival - $input_arrival) * [dict get $slowdown $flavor]}]
        if {$slack - $setup_floor > 2.0 * $loss + 2.0} {
            lappend lowered $name
        }
    }
    foreach name $lowered {
        set_flavor $name [dict get $lower_flavor [dict get $current $name]]
    }
    settle
    set leakage_after [cell_leakage]
    puts [format "vt: lowering pass %d, %d cells lowered, leakage at SS %.2f to %.2f uW" \
        $pass [llength $lowered] [expr {$leakage_before * 1e6}] [expr {$leakage_after * 1e6}]]
    if {$leakage_after < $leakage_before} {
        return [expr {$leakage_after < 0.995 * $leakage_before}]
    }
    dict for {name flavor} $snapshot {
        if {[dict get $current $name] ne $flavor} {
            set_flavor $name $flavor
        }
    }
    puts "vt: lowering pass $pass taken back"
    return 0
}
for {set pass 1} {$pass <= 10} {incr pass} {
    if {![lower_pass $pass]} break
}

# FRESH MODES
for {set index 1} {$index <= 3} {incr index} {
    add_mode func_$index $::env(FLOW_SDC)
    add_mode shift_$index $::env(FLOW_SHIFT_SDC)
    set active_scenes [concat [dict get $scenes func_$index] [dict get $scenes shift_$index]]
    set open [expr {[llength [failing_paths max $setup_floor $setup_before]] + [llength [failing_paths min $hold_floor $hold_before]]}]
    puts "vt: constraints read again ($index), $open endpoints under a floor"
    if {!$open} break
    settle
}

# LAST RESORT
# A path that the rounds left under a floor gets back the flavor that each of its cells had
# before, where that was faster for setup or slower for hold; registers on hold paths too.
proc faster {flavor than} {
    expr {[dict get $::flavor_index $flavor] > [dict get $::flavor_index $than]}
}
foreach {delay floor before} [list max $setup_floor $setup_before min $hold_floor $hold_before] {
    set failing [failing_paths $delay $floor $before]
    if {![llength $failing]} continue
    set restored 0
    foreach entry $failing {
        foreach point [get_property [lindex $entry 0] points] {
            set pin_name [get_full_name [get_property $point pin]]
            set cell [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
            if {![dict exists $original $cell]} continue
            set was [dict get $original $cell]
            set now [dict get $current $cell]
            if {$now eq $was} continue
            if {$delay eq "max" ? [faster $was $now] : ([faster $now $was] || [get_property [get_cells $cell] is_sequential])} {
                set_flavor $cell $was
                incr restored
            }
        }
    }
    puts "vt: [llength $failing] $delay paths still under the floor, $restored cells on them restored"
}

# SLEW
# A slower driver can take its net over the Liberty slew limit of 320 ps at SS. A cell that now
# drives a net above 300 ps gets back its first flavor, and the rounds settle again.
proc slew_restore {round} {
    global original current flavor_index
    set restored 0
    dict for {name was} $original {
        set flavor [dict get $current $name]
        if {[dict get $flavor_index $flavor] >= [dict get $flavor_index $was]} continue
        set worst 0.0
        foreach output [get_pins -of_objects [get_cells $name] -filter {direction == output}] {
            set net [get_nets -quiet -of_objects $output]
            if {$net eq ""} continue
            foreach pin [get_pins -of_objects $net] {
                set slew [get_property $pin slew_max]
                if {$slew ne "" && $slew > $worst} {
                    set worst $slew
                }
            }
        }
        if {$worst > 300.0} {
            set_flavor $name $was
            incr restored
        }
    }
    puts "vt: slew round $round, $restored drivers restored"
    return $restored
}
for {set round 1} {$round <= 3} {incr round} {
    if {![slew_restore $round]} break
    settle
}

# FINAL CHECKS
set failed {}
set setup_open [failing_paths max $setup_floor $setup_before]
set hold_open [failing_paths min $hold_floor $hold_before]
if {[llength $setup_open]} {
    lappend failed "[llength $setup_open] setup endpoints under the floor"
}
if {[llength $hold_open]} {
    lappend failed "[llength $hold_open] hold endpoints under the floor"
}
set slvt [dict get [flavor_counts] SL]
if {$slvt > $slvt_limit} {
    lappend failed "$slvt SLVT cells over the limit of $slvt_limit"
}

# The kit's RVT FF view of XOR and XNOR cells has an extra unconditional arc that the SS view
# lacks, and the timer drops it, so the early delay of these cells at FF may be a few ps
# shorter than timed. The hold slack through them is reported to show the margin.
set xor_pins [get_pins -quiet -of_objects [get_cells -quiet -filter {ref_name =~ X*OR2*_ASAP7_75t_R}] -filter {direction == output}]
if {[llength $xor_pins]} {
    set worst ""
    foreach end [find_timing_paths -path_delay min -through $xor_pins -scenes [lsearch -all -inline -regexp $active_scenes {(^|_)ff$}] \
            -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    puts [format "vt: %d RVT XOR and XNOR cells, worst hold slack through them at FF %.1f ps" [llength $xor_pins] $worst]
}

set changes [open $results/${vt_to}_vt_changes.txt w]
set changed 0
foreach name [lsort [dict keys $original]] {
    if {[dict get $current $name] ne [dict get $original $name]} {
        puts $changes "$name [dict get $original $name] [dict get $current $name]"
        incr changed
    }
}
close $changes
puts "vt: $changed cells changed flavor, listed in ${vt_to}_vt_changes.txt"
summary after
puts "vt: scan_en tree after [scan_enable_tree]"
puts [format "vt: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
if {[llength $failed]} {
    set report [open $results/${vt_to}_vt_failing.rpt w]
    foreach entry [concat $setup_open $hold_open] {
        set end [lindex $entry 0]
        puts $report [format "%s %s short %.1f ps" [get_full_name [get_property $end endpoint]] \
            [get_full_name [get_property $end startpoint]] [lindex $entry 1]]
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set cell [string range [get_full_name $pin] 0 [expr {[string last / [get_full_name $pin]] - 1}]]
            set master [expr {$cell ne "" ? [get_property [get_cells $cell] ref_name] : "port"}]
            puts $report [format "  %-60s %-28s %8.1f" [get_full_name $pin] $master [get_property $point arrival]]
        }
    }
    close $report
    error "vt: [join $failed {, }], see ${vt_to}_vt_failing.rpt"
}

set_mode func
check_placement -verbose
report_stage_timing $vt_to
save_stage $vt_to
