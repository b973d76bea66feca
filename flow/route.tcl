source $::env(FLOW_DIR)/setup_corners.tcl
set ::clock_tree_built 1
load_stage 5_1_global_route
set_signal_layers
set_repair_cells

# MACRO PIN EDGES
# Every macro has its pins on M4 at one edge. A via dropped from an M5 track that falls on a
# pin puts its M4 enclosure too close to the macro's own power pins there, so no M5 wire or V4
# via may stand on the outer 0.06 um of a pin edge and the pins are entered on M4 from outside.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set strip [expr {int(0.06 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
        set x1 [$box xMin]
        set x2 [expr {[$box xMin] + $strip}]
    } else {
        set x1 [expr {[$box xMax] - $strip}]
        set x2 [$box xMax]
    }
    foreach layer {M5 V4} {
        odb::dbObstruction_create $block [$tech findLayer $layer] $x1 [$box yMin] $x2 [$box yMax]
    }
}

# DETAILED ROUTE
# The guides are made again from the saved database before the router starts, with the
# through bus on its planned layers.
run_hook bus_layers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $results/5_2_congestion.rpt
detailed_route -output_drc $results/5_2_route_drc.rpt -verbose 1

# ANTENNAS
# The kit's LEF has no antenna rules, so the check has to come out empty.
set antenna_violations [check_antennas -report_file $results/5_2_antenna.rpt]
if {$antenna_violations} {
    error "route: $antenna_violations antenna violations"
}

check_wiring
save_stage 5_2_route
