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
# Rows are already cut round the macros and their halos. Blockages are kept clear as well, and the
# lattice keeps out of the macro channels, the spaces between two macros whose pin edges face
# each other, since they are crowded with the macros' registers and their hold cells. The
# queues stand on the core's south edge, so no row lies beyond a channel's south end, and only
# a module inside the channel reaches its southern half: the fill below may use channel rows.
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
# A wider space between facing pins is a region of its own.
set channel_limit [expr {20 * $dbu}]
set channels {}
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
    lappend channels [list [$west_box xMax] [expr {max([$west_box yMin], [$east_box yMin])}] \
        [$east_box xMin] [expr {min([$west_box yMax], [$east_box yMax])}]]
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
proc free_place {row x width clear} {
    set box [$row getBBox]
    set y [$box yMin]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set spans [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]
    foreach area $clear {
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
# One module per 1,250 um2: lattice rows 25 um apart, points 50 um apart in a row, and every
# other row offset by half a step, so no point of the core is over 25 um from a point. Each spare
# flop is clocked from an ungated leaf, at 1.2 uW and its leg's load, so the lattice of release
# 1.3, four times as dense, cost some 0.6 mW of workload power (r39 against r38). The fill below
# keeps two modules within 40 um of every register and six beside each PHY register and CTRL bit.
set step_x [expr {int(50.0 * $dbu)}]
set step_y [expr {int(25.0 * $dbu)}]
set search_y [expr {int(5.0 * $dbu)}]
set search_x [expr {int(12.0 * $dbu)}]
set rows_by_y [dict create]
foreach row [$block getRows] {
    dict lappend rows_by_y [[$row getBBox] yMin] $row
}
set row_ys [lsort -integer [dict keys $rows_by_y]]

set lattice_clear [concat $keep_clear $channels]
set points {}
set lattice_row 0
for {set y [expr {[$core yMin] + $step_y / 2}]} {$y < [$core yMax]} {incr y $step_y} {
    set offset [expr {$lattice_row % 2 ? $step_x / 2 : 0}]
    for {set x [expr {[$core xMin] + $step_x / 4 + $offset}]} {$x < [$core xMax]} {incr x $step_x} {
        lappend points [list $x $y]
    }
    incr lattice_row
}
set lattice_points [llength $points]

# CHANGE CASE
# Release 1.4's change took 22 spare cells beside the output stage's PHY registers and the
# register file's CTRL bits: 6 AO22, 4 NAND2, 3 NOR2, 7 inverters and 2 flops. Some of its legs
# ran 72 to 87 um, because no free spare was nearer. The lattice therefore takes the points
# halfway along its rows within 25 um of the PHY registers and of the register file's outputs,
# and each PHY register and CTRL bit wants six modules, one for each AO22, within the fill reach
# below.
proc register_behind {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            return $driver
        }
        if {![regexp {^(BUF|HB[0-9]|INV)} $master]} break
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set change_registers [dict create]
set phy_registers 0
foreach bterm [$block getBTerms] {
    if {![regexp {^phy_(data|valid|burst_en)} [$bterm getName]]} continue
    set inst [register_behind [$bterm getNet]]
    if {$inst eq ""} {
        error "spares: no register drives the port [$bterm getName]"
    }
    dict set change_registers [$inst getName] $inst
    incr phy_registers
}
set ctrl_registers 0
set dense_registers $change_registers
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    if {[regexp {^u_regs\.u_registers\.(cfg_|g_qmap\[[0-9]+\]\.map_q|g_profile\[[0-9]+\]\.(info|puncture|preamble)_q)} $name]} {
        dict set dense_registers $name $inst
    }
    if {[regexp {^u_regs\.u_registers\.cfg_(engine_en|encoder_en|tx_disable)\$} $name]} {
        dict set change_registers $name $inst
        incr ctrl_registers
    }
}

if {$phy_registers != 66 || $ctrl_registers != 3} {
    error "spares: $phy_registers PHY registers and $ctrl_registers CTRL bits found, 66 and 3 expected"
}
puts "spares: [dict size $dense_registers] PHY and register-file registers take the denser lattice"

set dense_reach [expr {25.0 * $dbu}]
set dense_places [dict values [dict map {name inst} $dense_registers {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}]]
set lattice_row 0
for {set y [expr {[$core yMin] + $step_y / 2}]} {$y < [$core yMax]} {incr y $step_y} {
    set offset [expr {$lattice_row % 2 ? 0 : $step_x / 2}]
    for {set x [expr {[$core xMin] + $step_x / 4 + $offset}]} {$x < [$core xMax]} {incr x $step_x} {
        foreach place $dense_places {
            lassign $place dense_x dense_y
            if {abs($x - $dense_x) + abs($y - $dense_y) <= $dense_reach} {
                lappend points [list $x $y]
                break
            }
        }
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
            set place [free_place $row $target $module_width $lattice_clear]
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
# register with no module within fill_reach gets a module at the free place nearest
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
set change_want 6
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
    set want [expr {[dict exists $change_registers [$inst getName]] ? $change_want : 1}]
    lappend registers [list [$inst getName] $x $y $want]
    lappend nearest [lrepeat $want inf]
}
puts "spares: $moved_registers registers over a macro counted from the nearest row"

# The distances to the modules nearest to each register, as many as it wants.
proc update_nearest {place} {
    lassign $place x y
    set index 0
    foreach register $::registers {
        lassign $register name register_x register_y
        set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
        set distances [lindex $::nearest $index]
        if {$distance < [lindex $distances end]} {
            lset ::nearest $index [lrange [lsort -real [linsert $distances 0 $distance]] 0 end-1]
        }
        incr index
    }
}

foreach place $module_places {
    update_nearest $place
}
set unfilled [dict create]
set fill_modules 0
while {1} {
    set worst -1
    set worst_last 0
    set index 0
    foreach distances $nearest {
        set last [lindex $distances end]
        if {$last > $fill_reach && $last > $worst_last && ![dict exists $unfilled $index]} {
            set worst $index
            set worst_last $last
        }
        incr index
    }
    if {$worst < 0} break
    lassign [lindex $registers $worst] name register_x register_y want
    set best ""
    set best_cost inf
    foreach row [$block getRows] {
        set place [free_place $row [expr {$register_x - $module_width / 2}] $module_width $keep_clear]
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
        dict set unfilled $worst $name
        continue
    }
    place_module {*}$best
    update_nearest [lindex $module_places end]
    incr fill_modules
    puts [format "spares: module %d for %s, %.1f um away; module %d of the %d it wants was %.1f um away before" \
        [expr {[llength $module_places] - 1}] $name [expr {$best_cost / double($dbu)}] $want $want [expr {$worst_last / double($dbu)}]]
}
global_connect

# DONT TOUCH
# Repair must neither size, buffer nor remove the spare gates and ties. The flops stay free,
# since the tree builder has to connect their clock pins.
set_dont_touch [get_cells $gates]

# REPORT
set area 0.0
set standard_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set standard_area [expr {$standard_area + $cell_area}]
    if {[string match spare_* [$inst getName]]} {
        set area [expr {$area + $cell_area}]
    }
}
puts [format "spares: %d modules of %d cells (%d on the lattice, %d by the fill; %d lattice points and %d at half step, %d dropped), %.1f um2, %.2f%% of %.1f um2 of standard cells, %d channels left to the fill" \
    [llength $module_places] [expr {[llength $module] / 3}] $lattice_modules $fill_modules $lattice_points \
    [expr {[llength $points] - $lattice_points}] $dropped $area [expr {100.0 * $area / $standard_area}] $standard_area [llength $channels]]

set firsts [lmap distances $nearest {lindex $distances 0}]
set farthest [tcl::mathfunc::max {*}$firsts]
lassign [lindex $registers [lsearch -exact $firsts $farthest]] farthest_name
puts [format "spares: farthest register %.1f um from a module, %s" [expr {$farthest / double($dbu)}] $farthest_name]

# Modules within the reach of each register
set within [dict create]
set change_fewest inf
foreach register $registers {
    lassign $register name register_x register_y want
    set count 0
    foreach place $module_places {
        lassign $place x y
        if {abs($x - $register_x) + abs($y - $register_y) <= $reach} {
            incr count
        }
    }
    dict incr within [expr {min($count, 4)}]
    if {[dict exists $change_registers $name] && $count < $change_fewest} {
        set change_fewest $count
        set change_fewest_name $name
    }
}
puts "spares: registers by modules within 50 um (4 for four or more): [lsort -integer -stride 2 -index 0 $within]"
puts "spares: PHY registers and CTRL bits with the fewest modules within 50 um: $change_fewest, $change_fewest_name"
if {[dict size $unfilled]} {
    puts "spares: [dict size $unfilled] registers with fewer modules within the fill reach than they want"
}

save_stage 3_1_spares
