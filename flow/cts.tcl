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
# their registers, so their clock pins leave the net now and get branches of their own once the
# register tree is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set source [clock_source $net]
        if {[$block findBTerm $source] eq "NULL"} {
            error "clock tree: [$inst getName]/[[$iterm getMTerm] getName] is clocked through $source, so its branch can't start at the root"
        }
        dict lappend macro_clocks [$inst getName] [list $iterm $source [pin_center $iterm]]
        $iterm disconnect
    }
}
puts "clock tree: [dict size $macro_clocks] macros taken off their clock nets"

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

# SCAN ORDER ALONG THE TREE
# A scan hop between flops on different leaves of the tree needs hold cells, because the derates
# on the two clock paths outweigh a flop's own delay, while a hop under one leaf buffer needs
# none. The core_clk flops of all chains are therefore taken leaf by leaf, in the order in which
# a walk of the tree from its root meets the leaves, so that a leaf's flops sit in one chain and
# the next leaf is a close relative. The walk takes next the branch whose nearest chain flop is
# closest to the last flop taken, which shortens the scan wire without adding a hop between
# leaves. The sequence is then cut again into the chains' stitched lengths, which differ by one
# flop at most. The head of each chain up to its lockup latch, the scan ports and their buffers
# stay as stitched.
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

# Chain flops of the pool below a net of the tree, found once for each net.
proc pool_flops_below {net pool_name} {
    upvar $pool_name pool
    global flops_below
    set key [$net getName]
    if {[info exists flops_below($key)]} {
        return $flops_below($key)
    }
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $pool [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend found $inst
        } elseif {![[$inst getMaster] isBlock] && ![regexp {^(SDF|DFF|DLL|DHL)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[pool_flops_below [$output getNet] pool]
                }
            }
        }
    }
    set flops_below($key) $found
}

proc distance_to_branch {from net pool_name} {
    upvar $pool_name pool
    set best inf
    foreach flop [pool_flops_below $net pool] {
        if {[dict exists $pool [$flop getName]]} {
            set best [expr {min($best, [distance $from $flop])}]
        }
    }
    return $best
}

# Leaves in the order of a walk from the net down.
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
            set d [distance_to_branch $from [lindex $branch 1] pool]
            if {$d < $best_distance} {
                set best $index
                set best_distance $d
            }
            incr index
        }
        lassign [lindex $branches $best] inst branch_net
        set branches [lreplace $branches $best $best]
        set from [walk_leaves $branch_net $from pool leaves]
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

# Each chain keeps its head up to its lockup latch. Chain 0 begins with its hclk flops and the
# lockup latch, and hclk flops that a walk of the hclk tree reaches join them ahead of the latch.
# Every other flop is taken by the walk of the core_clk tree. Flops outside the chains, such as
# spare flops on a leaf, are left alone.
set lengths {}
set scan_in_nets {}
set pool {}
set old_orders {}
set heads {}
dict for {chain members} $chains {
    dict set scan_in_nets $chain [[[lindex $members 0 1] findITerm SI] getNet]
    dict set old_orders $chain [lmap entry $members {lindex $entry 1}]
    set lockup [lsearch -index 0 $members lockup]
    dict set heads $chain [lmap entry [lrange $members 0 $lockup] {lindex $entry 1}]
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
set latch [lindex $members $lockup 1]
set pool_size [dict size $pool]

set leaves {}
walk_leaves [[$block findBTerm hclk] getNet] [lindex $members $lockup-1 1] pool leaves
set fabric_sequence [concat {*}$leaves]
dict set heads 0 [concat [lrange [dict get $heads 0] 0 end-1] $fabric_sequence [list $latch]]
dict incr lengths 0 [expr {-[llength $fabric_sequence]}]

# The lockup latch passes the hclk value to the first core_clk flop after it, so the sequence
# starts at the leaf that holds the chain flop nearest the latch, with that flop first.
array unset flops_below
set leaves {}
walk_leaves [[$block findBTerm core_clk] getNet] $latch pool leaves
if {[dict size $pool]} {
    error "scan order: [dict size $pool] of $pool_size scan flops are on neither clock tree"
}
set nearest_leaf 0
set nearest_flop ""
set nearest_distance inf
set index 0
foreach leaf $leaves {
    foreach flop $leaf {
        if {[distance $latch $flop] < $nearest_distance} {
            set nearest_distance [distance $latch $flop]
            set nearest_leaf $index
            set nearest_flop $flop
        }
    }
    incr index
}
set first_leaf [lindex $leaves $nearest_leaf]
set first_leaf [concat [list $nearest_flop] [nearest_first $nearest_flop [lsearch -all -inline -not -exact $first_leaf $nearest_flop]]]
set leaves [concat [list $first_leaf] [lreplace $leaves $nearest_leaf $nearest_leaf]]
set sequence [concat {*}$leaves]
puts [format "scan order: lockup latch %.1f um from its next flop %s" \
    [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}] [$nearest_flop getName]]

set hops_before 0
set hops_after 0
set wire_before 0
set wire_after 0
set first 0
dict for {chain length} $lengths {
    set order [concat [dict get $heads $chain] [lrange $sequence $first [expr {$first + $length - 1}]]]
    incr first $length

    # The flops at a chain's ends take scan_in and drive scan_out, so sign-off holds them to the
    # mean clock arrival as port registers. A synchronizer's first stage at the end would launch
    # shift data into a metastable stage, and a through-bus station flop is clocked ahead of the
    # mean on purpose (a middle-station flop at the head of chain 2 was 53 to 62 ps early at SS,
    # over the 50 ps limit). The last flop that is neither goes to the end of the chain, and the
    # first flop that is not a station flop to its head. Chain 0 starts with its hclk flops.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [regexp {first_q|^u_through_bus\.(east|middle)_q} [[lindex $order $last] getName]]} {
        incr last -1
    }
    if {$last < [llength $order] - 1} {
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }

    set first_flop 0
    while {$chain != 0 && $first_flop < $last && [regexp {^u_through_bus\.(east|middle)_q} [[lindex $order $first_flop] getName]]} {
        incr first_flop
    }
    if {$first_flop > 0} {
        set order [concat [list [lindex $order $first_flop]] [lreplace $order $first_flop $first_flop]]
    }
    foreach old_or_new [list [dict get $old_orders $chain] $order] counter {hops_before hops_after} wire {wire_before wire_after} {
        for {set i 1} {$i < [llength $old_or_new]} {incr i} {
            if {[[[lindex $old_or_new $i-1] findITerm CLK] getNet] ne [[[lindex $old_or_new $i] findITerm CLK] getNet]} {
                incr $counter
            }
            set $wire [expr {[set $wire] + [distance [lindex $old_or_new $i-1] [lindex $old_or_new $i]]}]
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
puts [format "scan order: flop-to-flop distance %.1f mm before, %.1f mm after" \
    [expr {$wire_before / 1000.0 / [$block getDbUnitsPerMicron]}] [expr {$wire_after / 1000.0 / [$block getDbUnitsPerMicron]}]]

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

# EARLY TRUNKS
# Macros and the east and middle through-bus stations are clocked ahead of the registers. Each
# has a buffered branch of its own from an early trunk, a buffer on the root net beside the
# register tree's first buffer, so that none of their wires loads a net of the balanced tree.
# There is one SLVT trunk for the macros of each part of the die, so that no trunk drives more
# than a few branches. The two station branches start on the root net itself, since the east
# station lies farthest from it and must be earliest.
set dbu [$block getDbUnitsPerMicron]
set root_net ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set root_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
set first_load ""
if {$root_net ne ""} {
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
            set first_load [$iterm getInst]
        }
    }
}
if {$first_load eq ""} {
    error "clock tree: core_clk has no root buffer with a load"
}
lassign [$first_load getLocation] trunk_x trunk_y
set trunks {}

proc early_trunk {region} {
    global trunks block dbu root_net trunk_x trunk_y
    if {[dict exists $trunks $region]} {
        return [dict get $trunks $region]
    }
    set trunk [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] "clkbuf_early_$region"]
    set net [odb::dbNet_create $block "clknet_early_$region"]
    $net setSigType CLOCK
    [$trunk findITerm A] connect $root_net
    [$trunk findITerm Y] connect $net
    $trunk setLocation [expr {$trunk_x + (3 + 3 * [dict size $trunks]) * $dbu}] $trunk_y
    $trunk setPlacementStatus PLACED
    dict set trunks $region $net
    return $net
}

proc die_region {x y} {
    set die [[ord::get_db_block] getDieArea]
    if {$y > ([$die yMin] + [$die yMax]) / 2} {
        return north
    }
    expr {$x < $::trunk_x ? "south_west" : "south_east"}
}

# A point of a branch that falls on a macro moves to the nearest free side of it.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc free_point {x y} {
    set core [[ord::get_db_block] getCoreArea]
    set halo [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach box $::macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x < $x1 - $halo || $x > $x2 + $halo || $y < $y1 - $halo || $y > $y2 + $halo} continue
        set sides {}
        foreach {side_x side_y} [list [expr {$x1 - $halo}] $y [expr {$x2 + $halo}] $y $x [expr {$y1 - $halo}] $x [expr {$y2 + $halo}]] {
            if {$side_x < [$core xMin] || $side_x > [$core xMax] || $side_y < [$core yMin] || $side_y > [$core yMax]} continue
            lappend sides [list [expr {abs($side_x - $x) + abs($side_y - $y)}] $side_x $side_y]
        }
        lassign [lindex [lsort -real -index 0 $sides] 0] gap x y
    }
    list [expr {max([$core xMin], min([$core xMax], $x))}] [expr {max([$core yMin], min([$core yMax], $y))}]
}

# A branch from the trunk to a point: its first buffer beside the trunk, so that the trunk
# carries no long wire, a repeater every 75 um on the straight line, and the last buffer at the
# point. The branch buffers start as LVT. A branch that must reach a macro across the die in less
# time than the tree takes to its registers turns them to SLVT one by one, since most of a
# stage's delay is the buffer's own. Returns the first buffer, the buffer after it, where delay
# buffers go, the last net and all of the branch's buffers.
proc build_branch {name from_net from to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $from from_x from_y
    lassign $to to_x to_y
    set stages [expr {max(1, int(ceil((abs($to_x - $from_x) + abs($to_y - $from_y)) / (75.0 * $dbu))))}]
    set net $from_net
    set buffers {}
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set master [expr {$stage == $stages ? "BUFx8_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_${name}_$stage"]
        set next [odb::dbNet_create $block "clknet_${name}_$stage"]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        if {$stage == $stages} {
            lassign $to x y
        } else {
            lassign [free_point [expr {$from_x + ($to_x - $from_x) * $stage / $stages}] \
                [expr {$from_y + ($to_y - $from_y) * $stage / $stages}]] x y
        }
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        set net $next
    }
    list [lindex $buffers 0] [lindex $buffers 1] $net $buffers
}

# STATIONS ON AN EARLY BRANCH
# tbus_in has no delay beyond the mean clock arrival, and at FF the derates on the two clock
# paths alone take more than the port wire gives, so hold repair put two to four buffers on
# every bit. The east station is therefore clocked about 60 ps (FF) ahead of the mean, and the
# middle station about 25 ps, so that both of its hops keep their hold; the short hop to the west
# station can take no larger lead without hold cells. The input path keeps over 200 ps of setup
# slack, and the east station is listed as clocked apart in the sign-off configuration. Each
# station has its own branch, which drives a buffer for every 24 flops beside them.
set station_leads {east 60.0 middle 25.0}
set early_items {}
dict for {station lead} $station_leads {
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp "^u_through_bus\\.${station}_q" [$inst getName]]} {
            lappend flops $inst
        }
    }
    if {![llength $flops]} {
        error "stations: no flop of the $station station"
    }
    set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $flops]
    set group_buffers {}
    set sum_x 0
    set sum_y 0
    for {set first 0} {$first < [llength $flops]} {incr first 24} {
        set chunk [lrange $flops $first [expr {$first + 23}]]
        set index [llength $group_buffers]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] "clkbuf_station_${station}_$index"]
        set branch [odb::dbNet_create $block "clknet_station_${station}_$index"]
        $branch setSigType CLOCK
        [$buffer findITerm Y] connect $branch
        foreach flop $chunk {
            [$flop findITerm CLK] disconnect
            [$flop findITerm CLK] connect $branch
        }
        lassign [[lindex $chunk [expr {[llength $chunk] / 2}]] getLocation] x y
        $buffer setLocation [expr {$x - 3 * $dbu}] $y
        $buffer setPlacementStatus PLACED
        lappend group_buffers $buffer
        incr sum_x [expr {$x - 3 * $dbu}]
        incr sum_y $y
    }
    set center [free_point [expr {$sum_x / [llength $group_buffers]}] [expr {$sum_y / [llength $group_buffers]}]]
    lassign [build_branch "early_station_$station" $root_net [list $trunk_x $trunk_y] $center] head anchor end_net stages
    foreach buffer $group_buffers {
        [$buffer findITerm A] connect $end_net
    }
    set ends [lmap flop $flops {get_pins [$flop getName]/CLK}]
    lappend early_items [list "$station station" $anchor $ends $lead mean $stages]
    puts "stations: $station station, [llength $flops] flops, [llength $group_buffers] buffers, branch from the early trunk"
}

# Tree buffers that served only the stations are left without a load.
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
puts "stations: $tree_removed tree buffers without a load removed"
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_port_registers

# PORT REGISTERS NEAR THE MEAN ARRIVAL
# Port budgets count from the mean clock arrival, so a port register that the tree clocks more
# than 15 ps from it at SS moves to a nearby leaf of the same source whose arrival is closer to
# the mean. Any other register more than 22 ps from it does the same, which bounds the spread of
# the register arrivals.
# Every register that a leaf takes makes it later, so the moves go in rounds of at most four
# registers onto any leaf, and the tree is timed again after each round.
set reach [expr {25 * $dbu}]
set moved 0
for {set round 0} {$round < 6} {incr round} {
    set core_arrivals [dict get [::clock_arrival::sinks core_clk] ss]
    set arrivals [dict merge $core_arrivals [dict get [::clock_arrival::sinks hclk] ss]]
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
    set taken {}
    set round_moved 0
    set candidates {}
    foreach name [port_registers] {
        dict set candidates [[sta::sta_to_db_inst [get_cells $name]] getName] 15.0
    }
    dict for {pin time} $core_arrivals {
        set odb_name [[[sta::sta_to_db_pin $pin] getInst] getName]
        if {abs($time - [dict get $means core_clk]) >= 22.0 && ![dict exists $candidates $odb_name]} {
            dict set candidates $odb_name 22.0
        }
    }
    dict for {odb_name threshold} $candidates {
        if {![dict exists $register_leaf $odb_name] || [regexp {^u_through_bus\.(east|middle)_q} $odb_name]} continue
        lassign [dict get $register_leaf $odb_name] iterm time
        set net [$iterm getNet]
        set mean [dict get $means [expr {[string match u_regs.u_slave* $odb_name] || [string match u_hclk_reset* $odb_name] ? "hclk" : "core_clk"}]]
        if {abs($time - $mean) < $threshold || ![dict exists $leaf_places $net]} continue
        set source [lindex [dict get $leaf_places $net] 3]
        lassign [[$iterm getInst] getLocation] register_x register_y
        set best $net
        set best_gap [expr {abs($time - $mean)}]
        dict for {leaf place} $leaf_places {
            lassign $place leaf_time x y leaf_source
            if {$leaf_source ne $source || abs($x - $register_x) + abs($y - $register_y) > $reach} continue
            if {[dict exists $taken $leaf] && [dict get $taken $leaf] >= 4} continue
            set gap [expr {abs($leaf_time - $mean)}]
            if {$gap < $best_gap - 5.0} {
                set best $leaf
                set best_gap $gap
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            dict incr taken $best
            incr round_moved
        }
    }
    incr moved $round_moved
    read_constraints $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    puts "port registers: round $round, $round_moved moved"
    if {!$round_moved} break
}
puts "port registers: $moved moved to leaves nearer the mean arrival"
report_port_registers 1

# MACRO BRANCHES
# A macro input needs 50 ps of hold, which the flops' clock-to-output does not give when the
# memory is clocked with its registers. Each macro is therefore clocked ahead of its launching
# registers (those whose paths end at its inputs), by a lead timed at its clock pin against
# their mean arrival at FF. The lead must cover the hold and the uncertainty less the fastest
# clock-to-output of an LVT scan flop at FF (28 ps), the launching registers' spread below their
# mean, and the derates on the two clock paths below the root, where the branch leaves the tree
# (5% of each). The target adds 16 ps for the margin of hold repair at global route and for the
# estimate. Its branch ends in a strong buffer beside the clock pin, since a clock pin of a
# macro takes 25 fF.
# Two memories of one kind whose clock pins face each other across a channel share the long part
# of their branch, which ends between their pins. Each keeps a last buffer and delay buffers of its own.
set outside_of {}
dict for {macro_name entries} $macro_clocks {
    set macro [$block findInst $macro_name]
    lassign [lindex $entries 0] iterm source location
    lassign $location pin_x pin_y
    set macro_box [$macro getBBox]
    set step [expr {int(2.5 * $dbu)}]
    dict set outside_of $macro_name [list [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? $pin_x - $step : $pin_x + $step}] $pin_y]
}
set pair_reach [expr {30 * $dbu}]
set groups {}
set grouped {}
foreach name [dict keys $outside_of] {
    if {$name in $grouped} continue
    lassign [dict get $outside_of $name] x y
    set partner ""
    set partner_distance inf
    foreach other [dict keys $outside_of] {
        if {$other eq $name || $other in $grouped} continue
        if {[[[$block findInst $other] getMaster] getName] ne [[[$block findInst $name] getMaster] getName]} continue
        lassign [dict get $outside_of $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance <= $pair_reach && $distance < $partner_distance} {
            set partner $other
            set partner_distance $distance
        }
    }
    set group [expr {$partner eq "" ? [list $name] : [list $name $partner]}]
    lappend groups $group
    lappend grouped {*}$group
}
set pair_index 0
set macro_index [llength $early_items]
foreach group $groups {
    if {[llength $group] == 1} {
        lassign [dict get $outside_of [lindex $group 0]] to_x to_y
        lassign [build_branch "early_macro_$macro_index" [early_trunk [die_region $to_x $to_y]] [list $trunk_x $trunk_y] [list $to_x $to_y]] head anchor end_net stages
        set own [list [list [lindex $group 0] $anchor $end_net $stages]]
        incr macro_index
    } else {
        lassign [dict get $outside_of [lindex $group 0]] x0 y0
        lassign [dict get $outside_of [lindex $group 1]] x1 y1
        set middle [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        lassign [build_branch "early_pair_$pair_index" [early_trunk [die_region {*}$middle]] [list $trunk_x $trunk_y] $middle] head anchor shared_net shared
        incr pair_index
        set own {}
        foreach macro_name $group {
            set index $macro_index
            incr macro_index
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] "clkbuf_early_macro_${index}_0"]
            set net [odb::dbNet_create $block "clknet_early_macro_${index}_0"]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $shared_net
            [$buffer findITerm Y] connect $net
            lassign [dict get $outside_of $macro_name] x y
            $buffer setLocation [expr {int($x)}] [expr {int($y)}]
            $buffer setPlacementStatus PLACED
            lappend own [list $macro_name $buffer $net [list $buffer]]
        }
    }
    foreach entry $own {
        lassign $entry macro_name anchor end_net stages
        set ends {}
        foreach clock_entry [dict get $macro_clocks $macro_name] {
            set iterm [lindex $clock_entry 0]
            $iterm connect $end_net
            lappend ends [get_pins "$macro_name/[[$iterm getMTerm] getName]"]
        }
        lappend early_items [list $macro_name $anchor $ends 0.0 launch $stages]
    }
    puts "early branches: [join $group { and }] on [expr {[llength $group] == 1 ? {a branch of its own} : {a shared branch}}]"
}
global_connect
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LEAD OF THE EARLY BRANCHES
# Each branch is first delayed by LVT delay buffers ahead of its second buffer, about 15 ps
# each at FF, or made faster by SLVT branch buffers, until its lead at FF is within 8 ps of its
# target. Once the cells are legal, the lead is brought within 4 ps by steps that keep every
# cell in place (see branch_delay_step), with a delay buffer more or less where the steps run
# out. After repair, only the steps are taken. A macro whose lead stays under the lower end of
# its range can't be clocked early enough from the root, and the stage stops there.
proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [dict get [clock_pin_arrival $pin] $corner]}]
    }
    expr {$sum / [llength $pins]}
}

proc latest_arrival {pins corner} {
    tcl::mathfunc::max {*}[lmap pin $pins {dict get [clock_pin_arrival $pin] $corner}]
}

proc early_lead {item} {
    lassign $item name anchor ends lead reference
    set arrival [expr {$reference eq "mean" ? [mean_arrival $ends ff] : [latest_arrival $ends ff]}]
    expr {[dict get $::references $name] - $arrival}
}

# The target lead at FF of a branch: fixed for a station, and for a macro as derived above.
proc early_target {item} {
    lassign $item name anchor ends lead reference
    if {$reference eq "mean"} {
        return $lead
    }
    macro_lead_target [get_cells $name] $::root_arrival
}

proc add_delay {name anchor} {
    global block dbu delays
    set input [$anchor findITerm A]
    set index [llength [dict get $delays $name]]
    regsub -all {[^A-Za-z0-9]+} $name _ label
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "clkbuf_delay_${label}_$index"]
    set net [odb::dbNet_create $block "clknet_delay_${label}_$index"]
    $net setSigType CLOCK
    set input_net [$input getNet]
    $input disconnect
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    $input connect $net
    lassign [$anchor getLocation] x y
    $buffer setLocation [expr {$x - (2 + $index % 4) * $dbu}] $y
    $buffer setPlacementStatus PLACED
    dict lappend delays $name $buffer
}

proc remove_delay {name anchor} {
    global delays
    set input [$anchor findITerm A]
    set buffer [lindex [dict get $delays $name] end]
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    $input connect $input_net
    dict set delays $name [lrange [dict get $delays $name] 0 end-1]
}

proc tune_early_branches {mode} {
    global early_items delays references root_arrival
    set register_mean [::clock_arrival::mean [dict get [::clock_arrival::sinks core_clk] ff]]
    set root_arrival [root_arrival]
    foreach item $early_items {
        lassign $item name anchor ends lead reference
        if {$reference eq "mean"} {
            dict set references $name $register_mean
        } else {
            dict set references $name [mean_arrival [macro_launch_pins [get_cells $name]] ff]
        }
    }
    for {set round 0} {$round < 16} {incr round} {
        set changed 0
        foreach item $early_items {
            lassign $item name anchor ends lead reference stages
            set error [expr {[early_lead $item] - [early_target $item]}]
            set buffers [concat [dict get $delays $name] $stages]
            if {$mode == 0 && $error > 8.0} {
                for {set i 0} {$i < max(1, int(round($error / 15.0)))} {incr i} {
                    add_delay $name $anchor
                }
            } elseif {$mode == 0 && $error < -8.0 && [llength [dict get $delays $name]]} {
                remove_delay $name $anchor
            } elseif {abs($error) > 4.0 && [branch_delay_step $buffers [expr {$error > 0 ? 1 : -1}]]} {
            } elseif {$mode < 2 && $error > 4.0} {
                add_delay $name $anchor
            } elseif {$mode < 2 && $error < -4.0 && [llength [dict get $delays $name]]} {
                remove_delay $name $anchor
            } else {
                continue
            }
            incr changed
        }
        if {!$changed} break
        global_connect
        estimate_parasitics -placement
    }
    foreach item $early_items {
        lassign $item name anchor ends lead reference stages
        set value [early_lead $item]
        set lead [early_target $item]
        set flavors [lmap buffer [concat [dict get $delays $name] $stages] {regsub {^.*_ASAP7_75t_} [[$buffer getMaster] getName] {}}]
        puts [format "early branches: %-46s lead at FF %5.1f ps (target %.0f), %d delay buffers, flavors %s" $name \
            $value $lead [llength [dict get $delays $name]] [join $flavors {}]]
        if {$reference ne "mean" && $value < $lead - 16.0} {
            error [format "early branches: %s has a lead of %.1f ps at FF, under its lower end of %.1f ps, with %d delay buffers and flavors %s; the root is too late for it" \
                $name $value [expr {$lead - 16.0}] [llength [dict get $delays $name]] [join $flavors {}]]
        }
    }
}

set references {}
set delays {}
foreach item $early_items {
    dict set delays [lindex $item 0] {}
}
tune_early_branches 0

# The branch cells are legalized before repair, so that their lead does not move later.
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
tune_early_branches 1
detailed_placement
estimate_parasitics -placement
tune_early_branches 2
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_port_registers
report_macro_leads 4_cts_tree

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

# PORT BUFFERS
# Placement's repair left scan_en driving a flop and two repair buffers straight from its pin.
# Every input port other than the clocks gets a buffer of its own again, beside its pin.
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk hclk}} continue
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads] || ([llength $loads] == 1
            && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]])} continue
    regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ label
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] "port_buffer_$label"]
    set branch [odb::dbNet_create $block "port_net_$label"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$box xMin]))}] \
        [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$box yMin]))}]
    $buffer setPlacementStatus PLACED
    incr port_buffers
    puts "port buffers: [$bterm getName] had [llength $loads] loads on its pin"
}
global_connect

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
tune_early_branches 2
estimate_parasitics -placement
report_macro_leads 4_cts
report_stage_timing 4_cts
save_stage 4_cts
