source $::env(FLOW_DIR)/setup_corners.tcl
set ::clock_tree_built 1

# RELEASE 1.3 AS MADE
read_db $::env(FLOW_BASE_DB)
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::platform/setRC.tcl
set_rc_upper_layers
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set insts_before [llength [$block getInsts]]

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    lsort $pins
}

set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] [net_pins $net]
}

# SPARE CONNECTIONS
# The change list from the mapper reconnects spare pins from their tie nets to the design's nets
# and moves the loads that the new logic takes over. No cell is added, moved or resized.
# The spares are dont-touch so that repair left them alone; they are released for the change and
# held again after it.
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend spares $inst
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held_nets $net
    }
}
source $::env(FLOW_ECO_CHANGES)
foreach inst $spares {
    $inst setDoNotTouch 1
}
if {[info exists held_nets]} {
    foreach net $held_nets {
        $net setDoNotTouch 1
    }
}
if {[llength [$block getInsts]] != $insts_before} {
    error "eco2: the cell count changed"
}

# METAL-ONLY ROUTE
# Only nets whose pins changed lose their wires. Wires stay on M2 to M7, so M1 keeps the vias of
# release 1.3 alone, and M8 and M9 keep the grid.
set_routing_layers -signal M2-M7 -clock M4-M7
run_hook bus_layers
global_route
global_route -start_incremental
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
}
puts "eco2: [llength $touched] nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $results/eco2_drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $results/eco2_antenna.rpt]
if {$antenna_violations} {
    error "eco2: $antenna_violations antenna violations"
}
check_wiring

# FINAL VIEWS
set final_dir $::env(FLOW_FINAL)
file mkdir $final_dir
save_stage 6_final
write_def $final_dir/penichel_utc.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $final_dir/penichel_utc.v
write_sdc $final_dir/penichel_utc.sdc

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/penichel_utc.spef
foreach corner {ss ff} {
    read_spef -corner $corner $final_dir/penichel_utc.spef
}
report_port_registers
report_clock_pin_slew
report_macro_leads 6_final
report_stage_timing 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/6_final_timing.rpt

# NEW PATHS
# Setup at SS and hold at FF through every spare cell that the change uses.
set spare_pins {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [string match spare_*_high [$net getName]] || [string match spare_*_low [$net getName]]} continue
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm isOutputSignal] || [[$iterm getMTerm] getName] in {CLK}} continue
        lappend spare_pins $name/[[$iterm getMTerm] getName]
    }
}
puts "eco2: [llength $spare_pins] spare inputs in use"
set report $results/eco2_paths.rpt
file delete $report
foreach pin $spare_pins {
    report_checks -through [get_pins $pin] -path_delay max -corner ss -format end >> $report
    report_checks -through [get_pins $pin] -path_delay min -corner ff -format end >> $report
}
