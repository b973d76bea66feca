set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(FLOW_RESULTS)
set_thread_count $::env(FLOW_THREADS)
set vt_to 5_4_vt
if {[info exists ::env(FLOW_VT_TO)]} {
    set vt_to $::env(FLOW_VT_TO)
}

# LIBRARIES AT TT
# Leakage is reported at the power corner of the sign-off, in a session of its own.
foreach flavor {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavor}_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_TT_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavor}_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_TT_nldm_220123.lib
}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64}
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_db $results/$vt_to.odb

# STANDARD-CELL LEAKAGE
# Taps, fillers and decaps have no leakage in the kit's views; the macros are left out.
proc leakage_by_flavor {} {
    set cells [dict create]
    foreach cell [get_cells *] {
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavor]} {
            dict lappend cells $flavor $cell
        }
    }
    set leakage [dict create]
    foreach flavor {R L SL} {
        set total 0.0
        if {[dict exists $cells $flavor]} {
            foreach cell [dict get $cells $flavor] {
                set total [expr {$total + [lindex [sta::instance_power $cell [sta::cmd_scene]] 2]}]
            }
        }
        dict set leakage $flavor $total
    }
    return $leakage
}

proc report_leakage {label} {
    set leakage [leakage_by_flavor]
    set total [expr {[dict get $leakage R] + [dict get $leakage L] + [dict get $leakage SL]}]
    puts [format "vt leakage %-6s standard cells at TT %8.2f uW (RVT %.2f, LVT %.2f, SLVT %.2f)" $label \
        [expr {$total * 1e6}] [expr {[dict get $leakage R] * 1e6}] [expr {[dict get $leakage L] * 1e6}] \
        [expr {[dict get $leakage SL] * 1e6}]]
    return $total
}

set after [report_leakage after]

# The list of changes of the stage gives each cell its flavor from before the stage back.
set changes [open $results/${vt_to}_vt_changes.txt]
set count 0
while {[gets $changes line] >= 0} {
    lassign $line name was now
    set master [get_property [get_cells $name] ref_name]
    if {![string match *_ASAP7_75t_$now $master]} {
        error "vt leakage: $name is $master, not of flavor $now as the list of changes says"
    }
    replace_cell $name [regsub {_ASAP7_75t_(L|R|SL)$} $master _ASAP7_75t_$was]
    incr count
}
close $changes
set before [report_leakage before]
puts [format "vt leakage: %d cells returned to their first flavor; leakage %.1f%% of before" $count [expr {100.0 * $after / $before}]]
