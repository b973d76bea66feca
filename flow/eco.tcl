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

# PORT REGISTERS ON THE ROUTED WIRES
# The clock-tree stage moves port registers on placement estimates. On the routed wires a light
# leaf can still clock a port register well ahead of the mean (run r30: 26.1 ps at SS, on a leaf
# of three sinks), so each port register more than 12 ps from its clock's mean at SS moves to
# another leaf of the same source within 70 um: the nearest whose mean arrival is within 5 ps of
# the clock's mean, or else the one nearest the mean if that is at least 5 ps nearer than the
# register. In run r30 the nearest such leaf of the early register lay 58 um away, since the two
# leaves nearer it are early too. A leaf takes at most two, and leaves of memories or through-bus
# stations take none. Both nets lose their wires with the ECO's and are routed again.
proc clock_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc move_routed_port_registers {threshold reach_um step tolerance} {
    set block [ord::get_db_block]
    set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
    set means {}
    set arrivals {}
    foreach clock {core_clk hclk} {
        set pins [dict get [::clock_arrival::sinks $clock] ss]
        dict set means $clock [::clock_arrival::mean $pins]
        set arrivals [dict merge $arrivals $pins]
    }
    set leaf_sum {}
    set leaf_count {}
    set register_leaf {}
    dict for {pin time} $arrivals {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        dict incr leaf_count $net
        dict set leaf_sum $net [expr {[dict exists $leaf_sum $net] ? [dict get $leaf_sum $net] + $time : $time}]
        dict set register_leaf [[$iterm getInst] getName] [list $iterm $time]
    }
    set leaf_places {}
    dict for {net count} $leaf_count {
        set usable 1
        set place ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [regexp {^u_through_bus\.(east|middle)_q} [$inst getName]]} {
                set usable 0
            }
            if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lassign [$inst getLocation] x y
                set place [list [expr {[dict get $leaf_sum $net] / $count}] $x $y [clock_source $net]]
            }
        }
        if {$usable && $place ne ""} {
            dict set leaf_places $net $place
        }
    }
    set taken {}
    set moved 0
    foreach name [port_registers] {
        set odb_name [[sta::sta_to_db_inst [get_cells $name]] getName]
        if {![dict exists $register_leaf $odb_name] || [regexp {^u_through_bus\.(east|middle)_q} $odb_name]} continue
        lassign [dict get $register_leaf $odb_name] iterm time
        set net [$iterm getNet]
        set clock [expr {[string match u_regs.u_slave* $odb_name] || [string match u_hclk_reset* $odb_name] ? "hclk" : "core_clk"}]
        set mean [dict get $means $clock]
        set gap [expr {abs($time - $mean)}]
        if {$gap < $threshold} continue
        set source [clock_source $net]
        lassign [[$iterm getInst] getLocation] register_x register_y
        # The nearest leaf within the tolerance of the mean, else the leaf nearest the mean.
        set best ""
        set best_key ""
        dict for {leaf place} $leaf_places {
            lassign $place leaf_time x y leaf_source
            if {$leaf eq $net || $leaf_source ne $source} continue
            set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
            if {$distance > $reach} continue
            if {[dict exists $taken $leaf] && [dict get $taken $leaf] >= 2} continue
            set leaf_gap [expr {abs($leaf_time - $mean)}]
            if {$leaf_gap > $gap - $step} continue
            set key [expr {$leaf_gap <= $tolerance ? [list 0 $distance] : [list 1 $leaf_gap]}]
            if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
                ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
                set best $leaf
                set best_key $key
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts [format "port registers %s: %s at %+.1f ps from the %s mean, no leaf within %g um is %g ps nearer" \
                $::eco_stage $odb_name [expr {$time - $mean}] $clock $reach_um $step]
            continue
        }
        puts [format "port registers %s: %s moved from %s (%+.1f ps) to %s (leaf mean %+.1f ps, %.1f um away)" \
            $::eco_stage $odb_name [$net getName] [expr {$time - $mean}] [$best getName] \
            [expr {[lindex [dict get $leaf_places $best] 0] - $mean}] \
            [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
        $iterm disconnect
        $iterm connect $best
        dict incr taken $best
        incr moved
    }
    puts "port registers $::eco_stage: $moved moved on the routed wires"
    return $moved
}
# The farthest port register from its clock's mean, by corner, leaving out the through-bus
# stations that sign-off times apart.
proc report_routed_port_registers {stage} {
    set registers {}
    foreach name [port_registers] {
        if {![regexp {^u_through_bus\.(east|middle)_q} $name]} {
            dict set registers $name 1
        }
    }
    foreach clock {core_clk hclk} {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            set mean [::clock_arrival::mean $pins]
            set worst 0.0
            set worst_name ""
            dict for {pin time} $pins {
                if {![dict exists $registers [get_full_name [$pin instance]]]} continue
                if {abs($time - $mean) > abs($worst)} {
                    set worst [expr {$time - $mean}]
                    set worst_name [get_full_name $pin]
                }
            }
            puts [format "port registers %s: %s %s, farthest outside the stations %+.1f ps at %s" \
                $stage $clock $corner $worst $worst_name]
        }
    }
}
set eco_stage 5_3_eco
report_routed_port_registers 5_3_before_eco
move_routed_port_registers 12.0 70.0 5.0 5.0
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
report_routed_port_registers 5_3_eco
report_macro_leads 5_3_eco
report_stage_timing 5_3_eco
save_stage 5_3_eco
