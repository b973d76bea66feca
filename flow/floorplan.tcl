source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design penichel_utc
read_constraints $::env(FLOW_SDC)

# OUTLINE
# The core holds the synthesized cells and the macros at 53% and is twice as wide as it is tall.
set utilization 0.53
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
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set site_width 0.054
set row_height 0.270
set core_height [expr {$row_height * round(sqrt($core_area / 2.0) / $row_height)}]
set core_width [expr {$site_width * round(2.0 * $core_height / $site_width)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

# Pins sit on the die edge outside a margin that the grid does not reach.
set margin 2.16
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]

# TRACKS
source $platform/openRoad/make_tracks.tcl

save_stage 2_1_floorplan
