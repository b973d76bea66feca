source $::env(FLOW_DIR)/setup_corners.tcl
load_stage 3_2_detail_place
set_signal_layers
set_repair_cells

set block [ord::get_db_block]

# The cell that starts a clock net: the port or the first gate that is not a buffer.
proc clock_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc clock_driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# MACRO CLOCK PINS
# The tree builder would put the memories on a tree of their own and clock them well ahead of
# their registers, so their clock pins leave the net now and join the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks [list $iterm [clock_source $net] [pin_center $iterm]]
        $iterm disconnect
    }
}
puts "clock tree: [llength $macro_clocks] macro clock pins taken off their nets"

# CLOCK TREES
# Clock wires are estimated on M5, where the tree is routed, and not by the platform's average.
# Skew is bounded because every port register must stay near the mean arrival.
set_wire_rc -clock -layer M5
source $::env(FLOW_DIR)/spare_clocks.tcl
detach_spare_clocks
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -no_inverters -max_slew 55 -max_skew 25
join_spare_clocks

# MACROS AHEAD OF THE REGISTER TREE
# A macro input needs 50 ps of hold, which the flops' clock-to-output does not give when the
# memory is clocked with its registers, so hold repair put about five buffers on every macro
# input. Each macro is therefore clocked from the first net above its nearest leaf that the tree
# reaches 70 ps (60 ps of lead and 10 ps for the macro's own buffer) before that leaf at FF. The
# input side gives up about twice the lead at SS against over 400 ps of setup slack, and the
# output side gains it. The buffer is a strong one, since a clock pin of a macro takes 25 fF.
set macro_lead 60.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaves {}
foreach net [$block getNets] {
    set sinks 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr sinks
        }
    }
    if {$sinks == 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] x y
    dict lappend leaves [clock_source $net] [list $driver $x $y]
}
set macro_buffers {}
foreach entry $macro_clocks {
    lassign $entry iterm source location
    lassign $location pin_x pin_y
    set macro [$iterm getInst]
    if {![dict exists $macro_buffers [$macro getName]]} {
        if {![dict exists $leaves $source]} {
            error "clock tree: no leaf from $source for [$macro getName]"
        }
        set best ""
        set best_distance inf
        foreach leaf [dict get $leaves $source] {
            lassign $leaf driver x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }
        set index [dict size $macro_buffers]
        set target [expr {[get_property [get_pins [$best getName]/Y] arrival_min_rise] - $macro_lead - 10.0}]
        set feed [[$best findITerm A] getNet]
        while {1} {
            set feed_driver [clock_driver_of $feed]
            if {$feed_driver eq "" || ![string match BUF* [[$feed_driver getMaster] getName]]} break
            if {[get_property [get_pins [$feed_driver getName]/Y] arrival_min_rise] <= $target} break
            set feed [[$feed_driver findITerm A] getNet]
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] "clkbuf_macro_$index"]
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect [odb::dbNet_create $block "clknet_macro_$index"]
        set macro_box [$macro getBBox]
        set step [expr {int(2.5 * [$block getDbUnitsPerMicron])}]
        set outside [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? $pin_x - $step : $pin_x + $step}]
        $buffer setLocation $outside $pin_y
        $buffer setPlacementStatus PLACED
        dict set macro_buffers [$macro getName] $buffer
        puts [format "clock tree: %s beside %s, %.1f um away, fed from %s" [$macro getName] [$best getName] \
            [expr {$best_distance / double([$block getDbUnitsPerMicron])}] [$feed getName]]
    }
    $iterm connect [[[dict get $macro_buffers [$macro getName]] findITerm Y] getNet]
}
global_connect

# SCAN ORDER ALONG THE TREE
# A scan hop between flops on different leaves of the tree needs hold cells, because the derates
# on the two clock paths outweigh a flop's own delay, while a hop under one leaf buffer needs
# none. The core_clk flops of all chains are therefore taken leaf by leaf, in the order in which
# a walk of the tree from its root meets the leaves (nearest branch first), so that a leaf's flops
# sit in one chain and the next leaf is a close relative. The sequence is then cut again into the
# chains' stitched lengths, which differ by one flop at most. The head of chain 0 (its hclk flops
# and the lockup latch), the scan ports and their buffers stay as stitched.
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc nearest_first {start insts} {
    set order {}
    set current $start
    while {[llength $insts]} {
        set best 0
        set best_distance inf
        set index 0
        foreach inst $insts {
            set d [distance $current $inst]
            if {$d < $best_distance} {
                set best $index
                set best_distance $d
            }
            incr index
        }
        set current [lindex $insts $best]
        lappend order $current
        set insts [lreplace $insts $best $best]
    }
    return $order
}

# Leaves in the order of a walk from the net down, each branch taken nearest first.
proc walk_leaves {net from pool_name leaves_name} {
    upvar $pool_name pool
    upvar $leaves_name leaves
    set flops {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $pool [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend flops $inst
            dict unset pool [$inst getName]
        } elseif {![[$inst getMaster] isBlock] && ![regexp {^(SDF|DFF|DLL|DHL)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend branches [list $inst [$output getNet]]
                }
            }
        }
    }
    if {[llength $flops]} {
        lappend leaves [nearest_first $from $flops]
        set from [lindex $leaves end end]
    }
    while {[llength $branches]} {
        set best 0
        set best_distance inf
        set index 0
        foreach branch $branches {
            set d [distance $from [lindex $branch 0]]
            if {$d < $best_distance} {
                set best $index
                set best_distance $d
            }
            incr index
        }
        lassign [lindex $branches $best] inst branch_net
        set branches [lreplace $branches $best $best]
        set from [walk_leaves $branch_net $inst pool leaves]
    }
    return $from
}

set chains {}
set chain_file [open $results/3_1_scan_chains.txt r]
while {[gets $chain_file line] >= 0} {
    lassign [split $line " "] chain domain name
    dict lappend chains $chain [list $domain [$block findInst $name]]
}
close $chain_file

# Chain 0 begins with its hclk flops and the lockup latch. Flops that a walk of the hclk tree
# reaches join them ahead of the latch; all other chains and the rest of chain 0 take the walk of
# the core_clk tree.
set lengths {}
set scan_in_nets {}
set pool {}
set old_orders {}
dict for {chain members} $chains {
    dict set scan_in_nets $chain [[[lindex $members 0 1] findITerm SI] getNet]
    dict set old_orders $chain [lmap entry $members {lindex $entry 1}]
    set lockup [lsearch -index 0 $members lockup]
    set free [lrange $members [expr {$lockup + 1}] end]
    dict set lengths $chain [llength $free]
    foreach entry $free {
        dict set pool [[lindex $entry 1] getName] 1
    }
}
set members [dict get $chains 0]
set lockup [lsearch -index 0 $members lockup]
if {$lockup < 1} {
    error "scan order: chain 0 has no lockup latch"
}
set prefix [lmap entry [lrange $members 0 $lockup-1] {lindex $entry 1}]
set latch [lindex $members $lockup 1]
set pool_size [dict size $pool]

set leaves {}
walk_leaves [[$block findBTerm hclk] getNet] [lindex $prefix end] pool leaves
set fabric_sequence [concat {*}$leaves]
set leaves {}
walk_leaves [[$block findBTerm core_clk] getNet] $latch pool leaves
set sequence [concat {*}$leaves]
if {[dict size $pool]} {
    error "scan order: [dict size $pool] of $pool_size scan flops are on neither clock tree"
}
dict set heads 0 [concat $prefix $fabric_sequence [list $latch]]
dict incr lengths 0 [expr {-[llength $fabric_sequence]}]

set hops_before 0
set hops_after 0
set first 0
dict for {chain length} $lengths {
    set order [lrange $sequence $first [expr {$first + $length - 1}]]
    if {$chain == 0} {
        set order [concat [dict get $heads 0] $order]
    }
    incr first $length

    # A chain that ends on a synchronizer's first stage would launch shift data into a
    # metastable stage, so that flop trades places with the one before it.
    if {[string match *first_q* [[lindex $order end] getName]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
    foreach old_or_new [list [dict get $old_orders $chain] $order] counter {hops_before hops_after} {
        for {set i 1} {$i < [llength $old_or_new]} {incr i} {
            if {[[[lindex $old_or_new $i-1] findITerm CLK] getNet] ne [[[lindex $old_or_new $i] findITerm CLK] getNet]} {
                incr $counter
            }
        }
    }

    # The port buffer of scan_out takes the new last flop. Repair buffers that stood between
    # it and the old last flop may also drive logic, so they stay where they are.
    set tail_buffer ""
    foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set tail_buffer [$iterm getInst]
        }
    }

    set head [lindex $order 0]
    [$head findITerm SI] disconnect
    [$head findITerm SI] connect [dict get $scan_in_nets $chain]
    for {set i 1} {$i < [llength $order]} {incr i} {
        set previous [lindex $order $i-1]
        set inst [lindex $order $i]
        set input [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]
        set output [expr {[string match DLL* [[$previous getMaster] getName]] ? "Q" : "QN"}]
        [$inst findITerm $input] disconnect
        [$inst findITerm $input] connect [[$previous findITerm $output] getNet]
    }
    [$tail_buffer findITerm A] disconnect
    [$tail_buffer findITerm A] connect [[[lindex $order end] findITerm QN] getNet]
    puts "scan order: chain $chain, [llength $order] cells"
}
puts "scan order: hops between leaves $hops_before before, $hops_after after"

# Buffers that served the old scan hops are left without a load.
set removed 1
set buffers_removed 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        incr buffers_removed
    }
}
puts "scan order: $buffers_removed buffers without a load removed"

# CONSTRAINTS BEHIND THE TREE
# Port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_port_registers 1

# PORT REGISTERS NEAR THE MEAN ARRIVAL
# Port budgets count from the mean clock arrival, so a port register that the tree clocks far
# from it moves to a nearby leaf of the same source whose arrival at SS is closer to the mean.
set arrivals [dict get [::clock_arrival::sinks core_clk] ss]
dict for {clock_name corners} [::clock_arrival::sinks hclk] {
    if {$clock_name eq "ss"} {
        set arrivals [dict merge $arrivals $corners]
    }
}
set leaf_sum {}
set leaf_count {}
set register_leaf {}
dict for {pin time} $arrivals {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    dict incr leaf_count $net
    dict set leaf_sum $net [expr {[dict exists $leaf_sum $net] ? [dict get $leaf_sum $net] + $time : $time}]
    dict set register_leaf [[$iterm getInst] getName] [list $iterm $time]
}
set leaf_places {}
dict for {net count} $leaf_count {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lassign [[$iterm getInst] getLocation] x y
            dict set leaf_places $net [list [expr {[dict get $leaf_sum $net] / $count}] $x $y [clock_source $net]]
        }
    }
}
set means {}
foreach clock {core_clk hclk} {
    dict set means $clock [::clock_arrival::mean [dict get [::clock_arrival::sinks $clock] ss]]
}
set reach [expr {25 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach name [port_registers] {
    set odb_name [[sta::sta_to_db_inst [get_cells $name]] getName]
    if {![dict exists $register_leaf $odb_name]} continue
    lassign [dict get $register_leaf $odb_name] iterm time
    set net [$iterm getNet]
    set mean [dict get $means [expr {[string match u_regs.u_slave* $name] || [string match u_hclk_reset* $name] ? "hclk" : "core_clk"}]]
    if {abs($time - $mean) < 15.0 || ![dict exists $leaf_places $net]} continue
    set source [lindex [dict get $leaf_places $net] 3]
    lassign [[$iterm getInst] getLocation] register_x register_y
    set best $net
    set best_gap [expr {abs($time - $mean)}]
    dict for {leaf place} $leaf_places {
        lassign $place leaf_time x y leaf_source
        if {$leaf_source ne $source || abs($x - $register_x) + abs($y - $register_y) > $reach} continue
        set gap [expr {abs($leaf_time - $mean)}]
        if {$gap < $best_gap - 5.0} {
            set best $leaf
            set best_gap $gap
        }
    }
    if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr moved
    }
}
puts "port registers: $moved moved to leaves nearer the mean arrival"
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_port_registers 1

# STATIONS ON AN EARLY BRANCH
# tbus_in has no delay beyond the mean clock arrival, and at FF the derates on the two clock
# paths alone take more than the port wire gives, so hold repair put two to four buffers on
# every bit. The east station is therefore clocked from the tree four levels above its leaves,
# some 60 ps ahead of the mean at FF, and the middle station with it, so that the hop between
# them keeps its hold and the hop to the west station, clocked on time, gains it. The input
# path keeps over 200 ps of setup slack, and the east station is listed as clocked apart in
# the sign-off configuration.
set station_levels {east 4 middle 2}
set station_groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^u_through_bus\.(east|middle)_q} [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    for {set level 0} {$level < [dict get $station_levels [lindex [regexp -inline {^u_through_bus\.([a-z]+)_q} [$inst getName]] 1]]} {incr level} {
        set net [[[clock_driver_of $net] findITerm A] getNet]
    }
    dict lappend station_groups [$net getName] $inst
}
set station_buffers 0
set dbu [$block getDbUnitsPerMicron]
dict for {net_name flops} $station_groups {
    set upper [$block findNet $net_name]
    set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $flops]
    for {set first 0} {$first < [llength $flops]} {incr first 24} {
        set chunk [lrange $flops $first [expr {$first + 23}]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] "clkbuf_station_$station_buffers"]
        set branch [odb::dbNet_create $block "clknet_station_$station_buffers"]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $upper
        [$buffer findITerm Y] connect $branch
        foreach flop $chunk {
            [$flop findITerm CLK] disconnect
            [$flop findITerm CLK] connect $branch
        }
        lassign [[lindex $chunk [expr {[llength $chunk] / 2}]] getLocation] x y
        $buffer setLocation [expr {$x - 3 * $dbu}] $y
        $buffer setPlacementStatus PLACED
        incr station_buffers
    }
}

# Tree buffers that served only the station are left without a load.
set removed 1
set tree_removed 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        incr tree_removed
    }
}
global_connect
puts "stations: [dict size $station_groups] branches, $station_buffers buffers, $tree_removed tree buffers without a load removed"
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_port_registers

# TIMING REPAIR
# Setup is repaired at SS and hold at FF. Hold keeps a small margin for the extracted wires.
# Most hold repair is on scan hops between neighbouring flops on different leaves of the tree,
# where the derates on the clock paths outweigh the flop's own delay, so the buffer limit is
# raised.
# Repair moves no cells, so that the leaves keep their registers close and their slew.
repair_design
repair_timing -setup -setup_margin 10 -skip_cell_moves
set_hold_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 40 -skip_cell_moves
set_repair_cells

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

# CLOCK PIN SLEW
# Legalizing the repair buffers pushes some head-entry flops in the crowded macro channels away
# from their leaf buffers, so the drivers of the clock pins that are then over the limit are made
# stronger.
estimate_parasitics -placement
strengthen_clock_drivers
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_port_registers
report_clock_pin_slew
report_stage_timing 4_cts
save_stage 4_cts
