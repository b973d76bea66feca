source $::env(FLOW_DIR)/setup_corners.tcl
set ::clock_tree_built 1
load_stage 4_cts
set_signal_layers
set_repair_cells

# THROUGH-BUS LAYERS
# The through bus runs east-west on M6 over the macro band, with M5 for its short vertical
# runs, as the bus plan states.
run_hook bus_layers

# GLOBAL ROUTE
# Signals stay on M2 to M7; M8 and M9 carry the power mesh alone. Any overflow stops the stage.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $results/5_1_congestion.rpt -verbose

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_stage_timing 5_1_before_repair
report_macro_leads 5_1_before_repair

# MACRO LEADS ON GLOBAL ROUTES
# The routes move the leads by a few ps from the placement estimate, so each is trimmed again
# before hold repair.
trim_macro_leads 5_1_global_route -global_routing

# TIMING REPAIR
# Cells that repair moves or adds are legalized and their nets routed again incrementally.
global_route -start_incremental
repair_design

# TEST_MODE DRIVERS
# Both modes hold test_mode by case analysis, so no repair times the slews of the nets that the
# port drives through its buffers, while sign-off checks them against 320 ps. An x1 inverter or
# buffer on those nets drives logic spread over the core, so it takes the x2 size of its flavor;
# the nets are static, so the larger cell costs leakage alone.
set test_mode_resized 0
set queue [get_nets -of_objects [get_ports test_mode]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter {direction == input}] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^(INV|BUF)x1_(ASAP7_75t_\w+)$} $master -> kind flavor]} {
            replace_cell $cell [get_lib_cells ${kind}x2_$flavor]
            incr test_mode_resized
        }
        if {[string match BUF* $master]} {
            lappend queue {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter {direction == output}]]
        }
    }
}
puts "test_mode: $test_mode_resized drivers set to x2"
repair_timing -setup -setup_margin 5 -skip_cell_moves

# POWER RECOVERY
# On the compact die the workload power sits at its goal. The later stages hold setup at their
# floor of 35 ps, and sign-off reads a few ps more, so cells on paths with more than 35 ps of
# slack take a smaller size here, which cuts the load on their drivers; threshold voltages are
# left to the later stage.
repair_timing -recover_power 100 -setup_margin 35 -skip_cell_moves -skip_vt_swap
set_hold_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -skip_cell_moves
set_repair_cells
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $results/5_1_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_port_registers
report_clock_pin_slew
report_macro_leads 5_1_global_route
report_stage_timing 5_1_global_route
save_stage 5_1_global_route
