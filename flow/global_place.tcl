source $::env(FLOW_DIR)/setup.tcl
load_stage 2_5_pdn
set_signal_layers

# CELL CHOICE
# Repair keeps to the synthesis flavors and adds no flops, so no cell without a scan twin appears.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG*}

# THROUGH-BUS STATIONS
# Each station is a column of 144 flops with bit i in the row at the height of its pins, so the
# bus runs straight across. The end stations stand at their pins and the middle one in the gap
# between the second and third pair of queue macros. Left to the placer, the stations spread
# over the whole die and the router buffered their long wires and padded their hold. They are
# fixed here.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set site_width [expr {int(0.054 * $dbu)}]

set queue_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend queue_boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set queue_boxes [lsort -integer -index 0 $queue_boxes]
set gap_middle [expr {([lindex $queue_boxes 3 1] + [lindex $queue_boxes 4 0]) / 2}]

# Fixed cells (taps) by row, so that a station flop lands on free sites.
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_x {row_y x width} {
    foreach span [expr {[dict exists $::taken $row_y] ? [dict get $::taken $row_y] : {}}] {
        lassign $span left right
        if {$x < $right && $x + $width > $left} {
            return [free_x $row_y [expr {$right + $::site_width}] $width]
        }
    }
    return $x
}

proc place_station {station pin_pattern x_target} {
    set block [ord::get_db_block]
    set flops [dict create]
    foreach inst [$block getInsts] {
        if {[regexp [format {^u_through_bus\.%s\\\[([0-9]+)\\\]} $station] [$inst getName] -> bit]} {
            dict set flops $bit $inst
        }
    }
    if {[dict size $flops] != 144} {
        error "stations: [dict size $flops] flops of $station, 144 expected"
    }
    for {set bit 0} {$bit < 144} {incr bit} {
        set inst [dict get $flops $bit]
        set pin_box [[$block findBTerm [format $pin_pattern $bit]] getBBox]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set found 0
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {$pin_y < [$row_box yMin] || $pin_y >= [$row_box yMax]} continue
            if {$x_target < [$row_box xMin] || $x_target >= [$row_box xMax]} continue
            set width [[$inst getMaster] getWidth]
            set origin [lindex [$row getOrigin] 0]
            set x [expr {$origin + (($x_target - $origin) / $::site_width) * $::site_width}]
            set x [free_x [$row_box yMin] $x $width]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$row_box yMin]
            $inst setPlacementStatus FIRM
            dict lappend ::taken [$row_box yMin] [list $x [expr {$x + $width}]]
            set found 1
            break
        }
        if {!$found} {
            error "stations: no row at the height of [format $pin_pattern $bit] for $station"
        }
    }
}

place_station east_q {tbus_in[%d]} [expr {[$core xMax] - int(6.0 * $dbu)}]
place_station middle_q {tbus_in[%d]} $gap_middle
place_station west_q {tbus_out[%d]} [expr {[$core xMin] + int(4.0 * $dbu)}]

# GLOBAL PLACEMENT
# The timing-driven passes repair the design on the placement of the moment. Kept from the first
# pass, at an overflow of 0.31, its buffers came to 4.8% of the cell area and 1.5 mW of workload
# power (r35), so every pass is only an estimate and the repair below works on the final spread.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.74 -pad_left 1 -pad_right 1

# PORT BUFFERS, DESIGN AND TIMING REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

save_stage 3_1_global_place
