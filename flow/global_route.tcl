source $::env(FLOW_DIR)/setup_corners.tcl
set ::clock_tree_built 1
load_stage 4_cts
set_signal_layers
set_repair_cells

# GLOBAL ROUTE
# Signals stay on M2 to M7; M8 and M9 carry the power mesh alone. Any overflow stops the stage.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $results/5_1_congestion.rpt -verbose

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_stage_timing 5_1_before_repair

# TIMING REPAIR
# Cells that repair moves or adds are legalized and their nets routed again incrementally.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -skip_cell_moves
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -skip_cell_moves
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $results/5_1_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_port_registers
report_clock_pin_slew
report_stage_timing 5_1_global_route
save_stage 5_1_global_route
