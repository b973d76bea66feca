source $::env(FLOW_DIR)/setup.tcl
load_stage 2_2_macros

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

# Landmarks are read off the placed macros: the middle gap of the band and the east region.
set queue_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set box [$inst getBBox]
        lappend queue_boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
}
set queue_boxes [lsort -real -index 0 $queue_boxes]
set gap_left [lindex $queue_boxes 3 1]
set gap_right [lindex $queue_boxes 4 0]
set band_top [lindex $queue_boxes 0 2]
set east_region [expr {[lindex $queue_boxes 7 1] + 3.24}]

# THROUGH BUS
# Bit i of tbus_in and of tbus_out stand at the same height, so the bus runs straight across
# the macro band on M6, eight tracks apart.
set tbus_pitch 0.512
set tbus_bottom 5.0
for {set bit 0} {$bit < 144} {incr bit} {
    set y [expr {$tbus_bottom + $bit * $tbus_pitch}]
    place_pin -pin_name "tbus_out\[$bit\]" -layer M6 -location [list 0 $y] -pin_size {0.2 0.032} -force_to_die_boundary
    place_pin -pin_name "tbus_in\[$bit\]" -layer M6 -location [list $die_width $y] -pin_size {0.2 0.032} -force_to_die_boundary
}

# WEST EDGE
# The packet engine's ports enter above the macro band, at the ingress registers.
set_io_pin_constraint -pin_names [get_ports {xgem_*}] -region left:[expr {$band_top + 2}]-[expr {$die_height - 2}]

# EAST EDGE
set_io_pin_constraint -pin_names [get_ports {phy_*}] -region right:[expr {$band_top + 2}]-[expr {$die_height - 2}]

# NORTH EDGE
set_io_pin_constraint -pin_names [get_ports {bwm_* rpt_* rng_strobe hsel hwrite hready haddr* htrans* hsize* hwdata* hreadyout hresp hrdata*}] -region top:*

# SOUTH EDGE
# Clocks and resets enter in the middle gap of the band, so the clock root is central, and the
# scan ports under the east region.
set_io_pin_constraint -pin_names [get_ports {core_clk hclk core_rst_n hresetn scan_en test_mode}] \
    -region bottom:[expr {$gap_left + 1}]-[expr {$gap_right - 1}]
set_io_pin_constraint -pin_names [get_ports {scan_in* scan_out*}] -region bottom:[expr {$east_region + 2}]-[expr {$die_width - 2}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

save_stage 2_3_pins
