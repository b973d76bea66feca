source $::env(FLOW_DIR)/setup_corners.tcl
source $::env(FLOW_DIR)/eco1_procs.tcl
set ::clock_tree_built 1
load_stage eco1_2_place
set_signal_layers
open_record eco1_3_route

# ROUTING
# Only the nets whose pins the patch changed lose their wires.
set names {}
foreach line [read_records eco1_1_patch] {
    if {[lindex $line 0] eq "net"} {
        lappend names [lindex $line 1]
    }
}
begin_edits
foreach name [route_nets $names eco1_3_route] {
    note neighbour $name
}

# TIMING ON EXTRACTED WIRES
read_routed_parasitics eco1_3_route
report_stage_timing eco1_3_route
note slack_routed [corner_slacks]
close $record

save_stage eco1_3_route
