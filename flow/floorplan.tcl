source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design penichel_utc
read_constraints $::env(FLOW_SDC)

# OUTLINE
# The largest 2:1 core on the row and site grid whose die, with the pin margin, stays within the
# compact ceiling of 37,760 um2: 496 rows of 0.27 um and 4,960 sites of 0.054 um. One more row
# and its two sites give a die of 37,772 um2.
set margin 2.16
set core_width 267.84
set core_height 133.92
set cell_area 0.0
set macro_area 0.0
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, starting utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $start_utilization]

# Pins sit on the die edge outside a margin that the grid does not reach.
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]

# TRACKS
source $platform/openRoad/make_tracks.tcl

save_stage 2_1_floorplan
