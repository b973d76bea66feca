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
# Only the cells that the ECO added may change, and no cell moves but new ones. The hold margin
# is the one of the release's own hold ECO, and only ends that miss it are padded; without that
# the repair pads hundreds of ends that already meet it.
set worst [tcl::mathfunc::min {*}[dict values $slacks]]
if {$worst >= 0 && !$violations} {
    puts "eco: $mode mode meets timing and limits, nothing to repair"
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
    repair_timing -hold -hold_margin 3 -hold_missed_only -skip_cell_moves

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
