source $::env(FLOW_DIR)/setup.tcl
load_stage 3_1_spares
set_signal_layers

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

save_stage 3_2_detail_place

# Taps carry no function and have no timing view, so the netlist for the equivalence check leaves them out.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $results/3_2_detail_place.v

# TIMING AT SS
# The constraints carry the 5% derates and the 30 ps setup uncertainty; clocks are still ideal.
estimate_parasitics -placement
check_constrained
set report $results/3_2_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_wns >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_design_area >> $report
puts "timing: wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
