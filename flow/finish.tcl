source $::env(FLOW_DIR)/setup_corners.tcl
set ::clock_tree_built 1
load_stage 5_5_hold_removal
set_signal_layers

# FILLER CELLS
# Every gap in the rows is filled, so that wells and implants run through; taps stay in place.
# The gaps between cells of the two flavors take fillers of either flavor.
set fillers {}
foreach flavor {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# FINAL VIEWS
# The DEF and the database are written before extraction, which drops the router's patches.
set final_dir $::env(FLOW_FINAL)
file mkdir $final_dir
save_stage 6_final
write_def $final_dir/penichel_utc.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $final_dir/penichel_utc.v
write_sdc $final_dir/penichel_utc.sdc

# TIMING ON EXTRACTED WIRES
# The kit has one set of extraction rules; each corner reads the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/penichel_utc.spef
foreach corner {ss ff} {
    read_spef -corner $corner $final_dir/penichel_utc.spef
}
report_port_registers
report_clock_pin_slew
report_macro_leads 6_final
report_stage_timing 6_final
report_clock_skew >> $results/6_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/6_final_timing.rpt
