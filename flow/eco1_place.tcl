source $::env(FLOW_DIR)/setup_corners.tcl
source $::env(FLOW_DIR)/eco1_procs.tcl
set ::clock_tree_built 1
load_stage eco1_1_patch
set_signal_layers
set block [ord::get_db_block]

# NEW CELLS
# The cells that the patch added are the only ones without a place.
set cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend cells $inst
    }
}
place_new_cells $cells
check_supplies

save_stage eco1_2_place
