# CONSTRAINTS
# Every SDC warning fails the stage, so a constraint whose object list matches nothing is caught
# here and not left as a silent no-op.
proc read_constraints {sdc_file} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc_file} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error "constraints: $sdc_file: $message"
    }
    # The kit's RVT FF view of XOR and XNOR cells has an unconditional arc that the SS view lacks,
    # so the timer drops it when it first links such a cell at both corners. That warning comes
    # while the constraints are read and says nothing about them.
    set warnings {}
    foreach line [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $text] {
        if {![regexp {^\[WARNING STA-1122\] asap7sc7p5t_SIMPLE_RVT_FF_nldm_[0-9]+/X(N)?OR2[a-z0-9]+_ASAP7_75t_R [AB] to Y:} $line]} {
            lappend warnings $line
        }
    }
    if {[llength $warnings]} {
        error "constraints: [llength $warnings] warnings while reading $sdc_file, the first: [lindex $warnings 0]"
    }
}

proc check_constrained {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {[regexp -line {^Warning:|\[WARNING STA-[0-9]+\]} $text]} {
        error "timing: unconstrained endpoints, unclocked registers or loops, see check_setup above"
    }
}

# MACROS
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            error "macros: $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "macros: $name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 MY MX R180}} {
            error "macros: $name is turned ([$inst getOrient]), but every macro stands upright"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                    && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros: $name overlaps [$other getName]"
            }
        }
    }
    if {[llength $macros] != 14} {
        error "macros: [llength $macros] found, 14 expected"
    }
    puts "macros: [llength $macros] fixed, upright, inside the core and apart"
}

# SUPPLIES
proc check_supplies {} {
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                incr unconnected
                if {$unconnected <= 10} {
                    puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
                }
            }
        }
    }
    if {$unconnected} {
        error "supplies: $unconnected supply pins unconnected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}
