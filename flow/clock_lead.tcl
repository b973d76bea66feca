source $::env(FLOW_DIR)/setup_corners.tcl
set ::clock_tree_built 1
set stage $::env(FLOW_LEAD_STAGE)
load_stage $stage

# MACRO LEADS ON THE EXTRACTED WIRES
foreach corner {ss ff} {
    read_spef -corner $corner $results/$stage.spef
}
report_macro_leads $stage
