source $::env(FLOW_DIR)/setup_corners.tcl
source $::env(FLOW_DIR)/eco1_procs.tcl
set ::clock_tree_built 1
set mode $::env(FLOW_MODE)
set previous $::env(FLOW_PREVIOUS)
set stage $::env(FLOW_STAGE)
load_stage $previous
set_signal_layers
set_repair_cells
set block [ord::get_db_block]
open_record $stage

# TIMING OF THE MODE
# The mode's own constraints on the extracted wires of the stage before.
foreach corner {ss ff} {
    read_spef -corner $corner $results/$previous.spef
}
report_stage_timing ${stage}_before
set slacks [corner_slacks]
set violations [limit_violations]
note slack_${mode}_before $slacks
puts "eco: $mode mode, $violations slew, capacitance and fanout violations"

# REPAIR
# Only the cells that the ECO added may change, and no cell moves but new ones. Hold is repaired
# to 5 ps, not to 0. The AHB inputs count from the hclk register nearest the mean clock arrival,
# which sign-off picks over three corners and this step over two, and the new flops moved that
# edge 2.7 ps earlier at FF. Sign-off also reads hold at FF 0.3 to 0.5 ps under this timer. The
# release's worst hold here is 8.6 ps, so only ends that the ECO moved fall under the margin, and
# -hold_missed_only pads those alone, not the hundreds of ends that already meet it.
set hold_margin 5
set worst_setup [expr {min([dict get $slacks setup_ss], [dict get $slacks setup_ff])}]
set worst_hold [expr {min([dict get $slacks hold_ss], [dict get $slacks hold_ff])}]
puts "eco: $mode mode, worst setup $worst_setup ps, worst hold $worst_hold ps against a margin of $hold_margin ps"
if {$worst_setup >= 0 && $worst_hold >= $hold_margin && !$violations} {
    puts "eco: $mode mode meets timing, the hold margin and limits, nothing to repair"
    file copy -force $results/$previous.spef $results/$stage.spef
} else {
    set stages {eco1_1_patch eco1_4_repair_func eco1_5_repair_shift}
    set added [dict create]
    foreach line [read_records [lrange $stages 0 [lsearch -exact $stages $stage]-1]] {
        if {[lindex $line 0] eq "added"} {
            dict set added [lindex $line 1] 1
        }
    }
    # Repair cells may be needed anywhere on the mode's failing paths, so every filler goes, and
    # the gaps are filled again after placement; unchanged gaps get the same fillers back.
    remove_fillers
    set kept {}
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [[$inst getMaster] getName]
        if {![dict exists $added [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend kept $inst
        }
    }
    set pins_before [net_pins]
    begin_edits
    if {$violations} {
        repair_design
    }
    repair_timing -setup -skip_cell_moves
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves

    foreach inst $kept {
        $inst setDoNotTouch 0
    }
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} {
            lappend cells $inst
            note added $name [[$inst getMaster] getName]
        } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
            lappend cells $inst
            note resized $name [dict get $cells_before $name] [[$inst getMaster] getName]
        }
    }
    if {[llength $cells]} {
        place_new_cells $cells
    }
    set changed [changed_nets $pins_before [net_pins]]
    foreach name $changed {
        note net $name
    }
    foreach name [route_nets $changed $stage] {
        note neighbour $name
    }
    read_routed_parasitics $stage
    report_stage_timing $stage
    note slack_${mode}_after [corner_slacks]
}
close $record

save_stage $stage
