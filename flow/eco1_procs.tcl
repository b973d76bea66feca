# RECORDS
# Each ECO stage writes what it changed to a record beside its database, one Tcl list a line,
# and the final stage sums the records up.
proc open_record {name} {
    set ::record [open $::results/$name.record w]
}

proc note {args} {
    puts $::record $args
}

proc read_records {stages} {
    set lines {}
    foreach stage $stages {
        set handle [open $::results/$stage.record]
        foreach line [split [read $handle] "\n"] {
            if {$line ne ""} {
                lappend lines $line
            }
        }
        close $handle
    }
    return $lines
}

# SLACK BY CORNER
proc corner_slacks {} {
    set slacks {}
    foreach corner {ss ff} {
        dict set slacks setup_$corner [format %.1f [sta::worst_slack -max -corner $corner]]
        dict set slacks hold_$corner [format %.1f [sta::worst_slack -min -corner $corner]]
    }
    return $slacks
}

# NET PINS
# The pins of every signal net, to find the nets whose wires an edit has made stale.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc changed_nets {before after} {
    set changed {}
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

# FILLERS
# The final stage's list: the gaps between cells of the two flavors take fillers of either.
proc filler_masters {} {
    set fillers {}
    foreach flavor {L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fillers ${cell}_ASAP7_75t_$flavor
        }
    }
    return $fillers
}

proc is_fill {inst} {
    string match CORE_SPACER [[$inst getMaster] getType]
}

# PLACING NEW CELLS
# New cells without a place start at the mean place of the cells that they connect to, repair
# cells where the repair put them, and all are then legalized with every other cell locked.
# Fillers are taken out only around the new cells, until five times their area is free, and the
# gaps are filled again afterwards, so fillers elsewhere keep their names and places.
proc place_new_cells {cells} {
    set block [ord::get_db_block]
    set new [dict create]
    foreach inst $cells {
        dict set new [$inst getName] 1
    }

    # Starting places
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[dict exists $new [$neighbour getName]]} continue
                set box [$neighbour getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
        }
    }
    if {!$count} {
        error "eco: the new cells connect to no placed cell"
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set unplaced {}
    foreach inst $cells {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            set place($inst) [list $centre_x $centre_y]
            lappend unplaced $inst
        } else {
            set box [$inst getBBox]
            set place($inst) [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    for {set round 0} {$round < 20} {incr round} {
        foreach inst $unplaced {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {[info exists place($neighbour)]} {
                        lassign $place($neighbour) x y
                    } else {
                        set box [$neighbour getBBox]
                        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                    }
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {$count} {
                set place($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            }
        }
    }

    # Room around each new cell
    set area 0
    foreach inst $cells {
        set master [$inst getMaster]
        incr area [expr {[$master getWidth] * [$master getHeight]}]
        lassign $place($inst) x y
        $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
        $inst setPlacementStatus PLACED
    }
    set step [$block getDbUnitsPerMicron]
    set reach [expr {20 * $step}]
    set x_min Inf
    set y_min Inf
    set x_max -Inf
    set y_max -Inf
    foreach inst $cells {
        set box [$inst getBBox]
        set x_min [expr {min($x_min, [$box xMin] - $reach)}]
        set y_min [expr {min($y_min, [$box yMin] - $reach)}]
        set x_max [expr {max($x_max, [$box xMax] + $reach)}]
        set y_max [expr {max($y_max, [$box yMax] + $reach)}]
    }
    set candidates {}
    foreach filler [$block getInsts] {
        if {![is_fill $filler]} continue
        set box [$filler getBBox]
        if {[$box xMax] <= $x_min || [$box xMin] >= $x_max || [$box yMax] <= $y_min || [$box yMin] >= $y_max} continue
        lappend candidates [list $filler [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    for {set margin 0} {$margin < $reach} {incr margin [expr {$step / 2}]} {
        set window_fillers [dict create]
        set room 0
        foreach inst $cells {
            set box [$inst getBBox]
            foreach candidate $candidates {
                lassign $candidate filler left bottom right top
                if {[dict exists $window_fillers $filler]} continue
                if {$right <= [$box xMin] - $margin || $left >= [$box xMax] + $margin
                        || $top <= [$box yMin] - $margin || $bottom >= [$box yMax] + $margin} continue
                dict set window_fillers $filler 1
                incr room [expr {($right - $left) * ($top - $bottom)}]
            }
        }
        if {$room >= 5 * $area} break
    }
    puts [format "eco: %d new cells of %.2f um2, %d fillers taken out within %.1f um of them" \
        [llength $cells] [expr {double($area) / $step / $step}] [dict size $window_fillers] [expr {double($margin) / $step}]]
    foreach filler [dict keys $window_fillers] {
        odb::dbInst_destroy $filler
    }

    # Legalization
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $new [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst [$inst getLocation]
    }
    # The padding of a site each side keeps pins apart for the router where there is room; the
    # check after filling holds cells only to the rows.
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    set_placement_padding -global -left 0 -right 0
    foreach {inst location} $locked {
        $inst setPlacementStatus PLACED
        if {[$inst getLocation] ne $location} {
            error "eco: [$inst getName] moved from $location to [$inst getLocation]"
        }
    }
    filler_placement [filler_masters]
    global_connect
    check_placement -verbose

    set moved 0
    foreach inst $cells {
        lassign $place($inst) x y
        lassign [$inst getLocation] left bottom
        set moved [expr {max($moved, abs($left - $x) + abs($bottom - $y))}]
    }
    puts [format "eco: largest move from a starting place %.1f um" [expr {double($moved) / $step}]]
}

# ROUTING CHANGED NETS
# The guides of every net are made again from the routed database before the edits. Afterwards
# the named nets lose their wires and are routed again; the rest of the routing stays.
proc begin_edits {} {
    run_hook bus_layers
    global_route
    global_route -start_incremental
}

# The router may also move the wires of neighbouring nets; each net's wire length and size before
# and after tell which, and those are returned.
proc wire_digests {} {
    set digests [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set digests [$net getName] [list [$wire getLength] [$wire count]]
        }
    }
    return $digests
}

proc route_nets {names stage} {
    set block [ord::get_db_block]
    set before [wire_digests]
    set routed 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr routed
    }
    puts "eco: $routed nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $::results/${stage}_drc.rpt -verbose 1
    set antenna_violations [check_antennas -report_file $::results/${stage}_antenna.rpt]
    if {$antenna_violations} {
        error "eco: $antenna_violations antenna violations"
    }
    set faults [check_wiring]
    if {$faults} {
        error "eco: $faults wiring faults"
    }
    set neighbours {}
    dict for {name digest} [wire_digests] {
        if {$name ni $names && [dict exists $before $name] && [dict get $before $name] ne $digest} {
            lappend neighbours $name
        }
    }
    puts "eco: the router changed the wires of [llength $neighbours] more nets"
    return $neighbours
}

# TIMING ON EXTRACTED WIRES
# The kit has one set of extraction rules, and each corner reads them from the SPEF, as at
# sign-off.
proc read_routed_parasitics {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::results/$name.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $::results/$name.spef
    }
}

proc limit_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}
