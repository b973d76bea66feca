source $::env(FLOW_DIR)/setup.tcl
load_stage 2_5_pdn
set_signal_layers

# CELL CHOICE
# Repair keeps to the synthesis flavors and adds no flops, so no cell without a scan twin appears.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG*}

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# PORT BUFFERS, DESIGN AND TIMING REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

save_stage 3_1_global_place
