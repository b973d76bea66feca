source $::env(FLOW_DIR)/setup_corners.tcl
source $::env(FLOW_DIR)/eco1_procs.tcl
set ::clock_tree_built 1
load_stage eco1_5_repair_shift
set_signal_layers
set block [ord::get_db_block]

# FILLER CELLS
# The ECO stages filled the gaps that they opened; a gap left over is filled here.
filler_placement [filler_masters]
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
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/penichel_utc.spef
foreach corner {ss ff} {
    read_spef -corner $corner $final_dir/penichel_utc.spef
}
report_port_registers
report_clock_pin_slew
report_stage_timing 6_final
report_clock_skew >> $results/6_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/6_final_timing.rpt
set slacks_after [corner_slacks]
set violations [limit_violations]

# SUMMARY
# Cells are compared with the released layout by name, master and place; fillers are counted
# apart. Nets are those that lost their wires in one of the stages and those whose wires the
# router moved.
set start [dict create]
set handle [open $results/eco1_0_start.cells]
foreach line [split [read $handle] "\n"] {
    if {$line ne ""} {
        dict set start [lindex $line 0] [lrange $line 1 end]
    }
}
close $handle

set added {}
set removed {}
set resized {}
set moved {}
set fill_added 0
set fill_removed 0
set final [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set final $name 1
    if {![dict exists $start $name]} {
        if {[is_fill $inst]} {
            incr fill_added
        } else {
            lappend added "$name $master"
        }
        continue
    }
    lassign [dict get $start $name] start_master x y orient
    if {[is_fill $inst]} {
        if {$start_master ne $master || [list $x $y] ne [$inst getLocation]} {
            incr fill_added
            incr fill_removed
        }
        continue
    }
    if {$start_master ne $master} {
        lappend resized "$name $start_master $master"
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved "$name $x $y $orient"
    }
}
set fill_masters [filler_masters]
dict for {name cell} $start {
    if {[dict exists $final $name]} continue
    if {[lindex $cell 0] in $fill_masters} {
        incr fill_removed
    } else {
        lappend removed "$name [lindex $cell 0]"
    }
}

set rerouted [dict create]
set removed_nets {}
set slacks_before {}
set shift_slacks {}
foreach line [read_records {eco1_1_patch eco1_3_route eco1_4_repair_func eco1_5_repair_shift}] {
    switch -- [lindex $line 0] {
        net - neighbour { dict set rerouted [lindex $line 1] 1 }
        removed_net { lappend removed_nets [lindex $line 1] }
        slack_before { set slacks_before [lindex $line 1] }
        slack_shift_before { set shift_slacks [lindex $line 1] }
        slack_shift_after { set shift_slacks [lindex $line 1] }
    }
}

set summary [open $results/eco1_summary.txt w]
puts $summary "cells_added [llength $added]"
puts $summary "cells_removed [llength $removed]"
puts $summary "cells_resized [llength $resized]"
puts $summary "cells_moved [llength $moved]"
puts $summary "fillers_added $fill_added"
puts $summary "fillers_removed $fill_removed"
puts $summary "nets_rerouted [dict size $rerouted]"
puts $summary "nets_removed [llength $removed_nets]"
puts $summary "limit_violations $violations"
foreach key {setup_ss hold_ss setup_ff hold_ff} {
    puts $summary "func_${key}_before [dict get $slacks_before $key]"
    puts $summary "func_${key}_after [dict get $slacks_after $key]"
}
foreach key {setup_ss hold_ss setup_ff hold_ff} {
    puts $summary "shift_${key}_after [dict get $shift_slacks $key]"
}
foreach line $added {
    puts $summary "added $line"
}
foreach line $removed {
    puts $summary "removed $line"
}
foreach line $resized {
    puts $summary "resized $line"
}
foreach line $moved {
    puts $summary "moved $line"
}
foreach name [lsort [dict keys $rerouted]] {
    puts $summary "rerouted $name"
}
foreach name $removed_nets {
    puts $summary "removed_net $name"
}
close $summary
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved, [dict size $rerouted] nets routed again, [llength $removed_nets] removed"
if {[llength $moved]} {
    error "eco: [llength $moved] released cells moved, the first [lindex $moved 0]"
}
