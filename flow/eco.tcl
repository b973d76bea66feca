source $::env(FLOW_DIR)/setup_corners.tcl
set ::clock_tree_built 1
load_stage 5_2_route
set_signal_layers
set_repair_cells
set block [ord::get_db_block]

# TIMING ON EXTRACTED WIRES
# The repairs before routing worked on estimates. Hold at FF is read again on the extracted
# routed wires, and the few ends that fall short are mended here.
# The kit has one set of extraction rules, and each corner reads them from the SPEF, as at
# sign-off.
proc read_routed_parasitics {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::results/$name.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $::results/$name.spef
    }
}
read_routed_parasitics 5_3_before_eco
report_stage_timing 5_3_before_eco
report_macro_leads 5_2_route

# HOLD ECO
# Buffers are added only where hold misses on the routed wires. Every net whose pins change
# loses its wires and is routed again; the rest of the routing stays.
set nets_before [dict create]
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets_before [$net getName] [lsort $pins]
}
set insts_before [llength [$block getInsts]]

# MACRO LEADS ON THE ROUTED WIRES
# The routed wires move the leads by a few ps from global route, so each is trimmed again before
# the hold ECO, to a margin of 6 ps over its lower end. A larger margin turned most branches to
# SLVT here, for 2 uW of leakage. A branch that has to be faster may lose a delay buffer, whose
# nets are then routed again with the ECO's.
trim_macro_leads 5_3_eco "" 1 6.0
set removed_delays [expr {$insts_before - [llength [$block getInsts]]}]
run_hook bus_layers
global_route
global_route -start_incremental
set_hold_cells
repair_timing -hold -hold_margin 3 -skip_cell_moves
set_repair_cells
set added [expr {[llength [$block getInsts]] - $insts_before + $removed_delays}]
puts "eco: $added cells added"

set_placement_padding -global -left 1 -right 1
detailed_placement
set touched 0
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [lsort $pins]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental
detailed_route -output_drc $results/5_3_eco_drc.rpt -verbose 1
check_placement -verbose
set antenna_violations [check_antennas -report_file $results/5_3_antenna.rpt]
if {$antenna_violations} {
    error "eco: $antenna_violations antenna violations"
}
check_wiring

read_routed_parasitics 5_3_eco
report_macro_leads 5_3_eco
report_stage_timing 5_3_eco
save_stage 5_3_eco
