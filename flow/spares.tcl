source $::env(FLOW_DIR)/setup.tcl
load_stage 3_1_scan_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SPARE MODULE
# Kind, master, and the level of each input: the one at which the cell leaks least at TT.
set module {
    flop    SDFHx1_ASAP7_75t_R  {D 0 SE 0 SI 0}
    nand2_0 NAND2x1_ASAP7_75t_R {A 0 B 0}
    ao22    AO22x1_ASAP7_75t_R  {A1 1 A2 1 B1 1 B2 1}
    inv1    INVx1_ASAP7_75t_R   {A 1}
    nand2_1 NAND2x1_ASAP7_75t_R {A 0 B 0}
    nand2_2 NAND2x1_ASAP7_75t_R {A 0 B 0}
    nor2_0  NOR2x1_ASAP7_75t_R  {A 1 B 1}
    nor2_1  NOR2x1_ASAP7_75t_R  {A 1 B 1}
    inv2    INVx2_ASAP7_75t_R   {A 1}
    inv4    INVx4_ASAP7_75t_R   {A 1}
    tiehi   TIEHIx1_ASAP7_75t_R {}
    tielo   TIELOx1_ASAP7_75t_R {}
}

# Two sites between cells, and on either side of the module, keep the placement padding of one
# site a side, also next to taps and through-bus flops.
set gap [expr {2 * int(0.054 * $dbu)}]
set module_width $gap
foreach {kind master_name ties} $module {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    incr module_width [expr {[$master getWidth] + $gap}]
}

# STANDARD-CELL REGIONS
# Rows are already cut round the macros and their halos. Blockages and the macro channels, the
# spaces between two macros whose pin edges face each other, are kept clear as well: the
# channels are crowded with the macros' registers and their hold cells.
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
    }
    expr {$count && $sum / $count > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set keep_clear {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keep_clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# A wider space between facing pins is a region of its own, such as the 34 um of the east
# region between the pattern store and the base-matrix store.
set channel_limit [expr {20 * $dbu}]
set channels 0
foreach west $macros {
    if {[pin_side $west] ne "east"} continue
    set west_box [$west getBBox]
    set nearest ""
    foreach east $macros {
        set east_box [$east getBBox]
        if {[$east_box xMin] < [$west_box xMax]} continue
        if {[$east_box yMin] >= [$west_box yMax] || [$west_box yMin] >= [$east_box yMax]} continue
        if {$nearest eq "" || [$east_box xMin] < [[$nearest getBBox] xMin]} {
            set nearest $east
        }
    }
    if {$nearest eq "" || [pin_side $nearest] ne "west"} continue
    set east_box [$nearest getBBox]
    if {[$east_box xMin] - [$west_box xMax] > $channel_limit} continue
    lappend keep_clear [list [$west_box xMax] [expr {max([$west_box yMin], [$east_box yMin])}] \
        [$east_box xMin] [expr {min([$west_box yMax], [$east_box yMax])}]]
    incr channels
    puts [format "spares: channel between %s and %s, %.1f um wide" [$west getName] [$nearest getName] \
        [expr {([$east_box xMin] - [$west_box xMax]) / double($dbu)}]]
}

# Fixed cells (taps, through-bus stations, modules) by row.
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# The place in one row piece nearest to x for a span of width, or "" where none is free.
proc free_place {row x width} {
    set box [$row getBBox]
    set y [$box yMin]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set spans [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]
    foreach area $::keep_clear {
        lassign $area left bottom right top
        if {$y < $top && [$box yMax] > $bottom} {
            lappend spans [list $left $right]
        }
    }
    set best ""
    set left [$box xMin]
    foreach span [concat [lsort -integer -index 0 $spans] [list [list [$box xMax] [$box xMax]]]] {
        lassign $span span_left span_right
        set low [expr {$origin + (($left - $origin + $site - 1) / $site) * $site}]
        set high [expr {$origin + (($span_left - $width - $origin) / $site) * $site}]
        if {$low <= $high} {
            set place [expr {min(max($origin + (($x - $origin) / $site) * $site, $low), $high)}]
            if {$best eq "" || abs($place - $x) < abs($best - $x)} {
                set best $place
            }
        }
        set left [expr {max($left, $span_right)}]
    }
    return $best
}

# LATTICE
# One module per 312 um2: lattice rows 12.5 um apart, points 25 um apart in a row, and every
# other row offset by half a step. No point of the core is then over 12.5 um from a point.
set step_x [expr {int(25.0 * $dbu)}]
set step_y [expr {int(12.5 * $dbu)}]
set search_y [expr {int(5.0 * $dbu)}]
set search_x [expr {int(12.0 * $dbu)}]
set rows_by_y [dict create]
foreach row [$block getRows] {
    dict lappend rows_by_y [[$row getBBox] yMin] $row
}
set row_ys [lsort -integer [dict keys $rows_by_y]]

set points {}
set lattice_row 0
for {set y [expr {[$core yMin] + $step_y / 2}]} {$y < [$core yMax]} {incr y $step_y} {
    set offset [expr {$lattice_row % 2 ? $step_x / 2 : 0}]
    for {set x [expr {[$core xMin] + $step_x / 4 + $offset}]} {$x < [$core xMax]} {incr x $step_x} {
        lappend points [list $x $y]
    }
    incr lattice_row
}

# MODULES
proc spare_name {index kind} {
    format "spare_%03d_%s" $index $kind
}

proc place_module {row x} {
    set block [ord::get_db_block]
    set index [llength $::module_places]
    set y [[$row getBBox] yMin]
    set low [odb::dbNet_create $block [spare_name $index low]]
    set high [odb::dbNet_create $block [spare_name $index high]]
    incr x $::gap
    set left $x
    foreach {kind master_name ties} $::module {
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master [spare_name $index $kind]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [expr {[$master getWidth] + $::gap}]
        switch $kind {
            tiehi { [$inst findITerm H] connect $high }
            tielo { [$inst findITerm L] connect $low }
            flop { [$inst findITerm CLK] connect $::clock_net }
        }
        foreach {pin level} $ties {
            [$inst findITerm $pin] connect [expr {$level ? $high : $low}]
        }
        if {$kind ne "flop"} {
            lappend ::gates [$inst getName]
        }
    }
    dict lappend ::taken $y [list $left [expr {$x - $::gap}]]
    lappend ::module_places [list [expr {($left + $x - $::gap) / 2}] [expr {$y + [[$row getSite] getHeight] / 2}]]
}

set clock_net [[$block findBTerm core_clk] getNet]
set gates {}
set module_places {}
set dropped 0
foreach point $points {
    lassign $point point_x point_y
    set target [expr {$point_x - $module_width / 2}]
    set best ""
    set best_cost inf
    foreach row_y $row_ys {
        if {abs($row_y - $point_y) > $search_y} continue
        foreach row [dict get $rows_by_y $row_y] {
            set place [free_place $row $target $module_width]
            if {$place eq "" || abs($place - $target) > $search_x} continue
            set cost [expr {abs($place - $target) + abs($row_y - $point_y)}]
            if {$cost < $best_cost} {
                set best [list $row $place]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        incr dropped
        continue
    }
    place_module {*}$best
}
set lattice_modules [llength $module_places]

# REGISTERS OUT OF REACH
# Registers in the macro channels lie up to a macro's width from the nearest lattice module. A
# register with fewer than two modules within fill_reach gets a module at the free place nearest
# to it, which may be at a channel's end or in a row at the die edge. Legalization and repair
# still move registers after this stage, so fill_reach stays 10 um under the reach of 50 um.
# Global placement leaves some registers over a macro. Legalization will put them on the nearest
# row, so they count from there.
set fill_reach [expr {40.0 * $dbu}]
set reach [expr {50.0 * $dbu}]
set halo [expr {int(2.0 * $dbu)}]
set registers {}
set nearest {}
set moved_registers 0
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside 0
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {$x > [$macro_box xMin] - $halo && $x < [$macro_box xMax] + $halo
                && $y > [$macro_box yMin] - $halo && $y < [$macro_box yMax] + $halo} {
            set inside 1
        }
    }
    if {$inside} {
        set best inf
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            set row_x [expr {min(max($x, [$row_box xMin]), [$row_box xMax])}]
            set row_y [expr {min(max($y, [$row_box yMin]), [$row_box yMax])}]
            set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
            if {$distance < $best} {
                set best $distance
                set place [list $row_x $row_y]
            }
        }
        lassign $place x y
        incr moved_registers
    }
    lappend registers [list [$inst getName] $x $y]
    lappend nearest {inf inf}
}
puts "spares: $moved_registers registers over a macro counted from the nearest row"

# The distances to the nearest and second nearest module of each register.
proc update_nearest {place} {
    lassign $place x y
    set index 0
    foreach register $::registers {
        lassign $register name register_x register_y
        set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
        lassign [lindex $::nearest $index] first second
        if {$distance < $first} {
            lset ::nearest $index [list $distance $first]
        } elseif {$distance < $second} {
            lset ::nearest $index [list $first $distance]
        }
        incr index
    }
}

foreach place $module_places {
    update_nearest $place
}
set unfilled {}
while {1} {
    set worst -1
    set worst_second 0
    set index 0
    foreach pair $nearest {
        set second [lindex $pair 1]
        if {$second > $fill_reach && $second > $worst_second && [lindex $registers $index 0] ni $unfilled} {
            set worst $index
            set worst_second $second
        }
        incr index
    }
    if {$worst < 0} break
    lassign [lindex $registers $worst] name register_x register_y
    set best ""
    set best_cost inf
    foreach row [$block getRows] {
        set place [free_place $row [expr {$register_x - $module_width / 2}] $module_width]
        if {$place eq ""} continue
        set row_y [expr {[[$row getBBox] yMin] + [[$row getSite] getHeight] / 2}]
        set cost [expr {abs($place + $module_width / 2 - $register_x) + abs($row_y - $register_y)}]
        if {$cost < $best_cost} {
            set best [list $row $place]
            set best_cost $cost
        }
    }
    if {$best eq "" || $best_cost > $fill_reach} {
        puts [format "spares: no free place within the fill reach of %s, nearest %.1f um" $name [expr {$best_cost / double($dbu)}]]
        lappend unfilled $name
        continue
    }
    place_module {*}$best
    update_nearest [lindex $module_places end]
    puts [format "spares: module %d for %s, %.1f um away, %.1f um from its second module before" \
        [expr {[llength $module_places] - 1}] $name [expr {$best_cost / double($dbu)}] [expr {$worst_second / double($dbu)}]]
}
global_connect

# DONT TOUCH
# Repair must neither size, buffer nor remove the spare gates and ties. The flops stay free,
# since the tree builder has to connect their clock pins.
set_dont_touch [get_cells $gates]

# REPORT
set area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts [format "spares: %d modules of %d cells (%d on the lattice, %d lattice points of %d dropped), %.1f um2, %d channels kept clear" \
    [llength $module_places] [expr {[llength $module] / 3}] $lattice_modules $dropped [llength $points] $area $channels]

set firsts [lmap pair $nearest {lindex $pair 0}]
set farthest [tcl::mathfunc::max {*}$firsts]
lassign [lindex $registers [lsearch -exact $firsts $farthest]] farthest_name
puts [format "spares: farthest register %.1f um from a module, %s" [expr {$farthest / double($dbu)}] $farthest_name]

# Modules within the reach of each register
set within [dict create]
foreach register $registers {
    lassign $register name register_x register_y
    set count 0
    foreach place $module_places {
        lassign $place x y
        if {abs($x - $register_x) + abs($y - $register_y) <= $reach} {
            incr count
        }
    }
    dict incr within [expr {min($count, 4)}]
}
puts "spares: registers by modules within 50 um (4 for four or more): [lsort -integer -stride 2 -index 0 $within]"
if {[llength $unfilled]} {
    puts "spares: [llength $unfilled] registers with fewer than two modules within the fill reach"
}

save_stage 3_1_spares
