source $::env(FLOW_DIR)/setup_corners.tcl
source $::env(FLOW_DIR)/eco1_procs.tcl
set ::clock_tree_built 1

# RELEASED LAYOUT
read_db $::env(FLOW_START)
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_rc_upper_layers
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set db [ord::get_db]
open_record eco1_1_patch

# RELEASED CELLS
# Every cell with its master and place, against which the final stage counts the changes.
set handle [open $results/eco1_0_start.cells w]
foreach inst [$block getInsts] {
    puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $handle

# TIMING BEFORE THE CHANGE
foreach corner {ss ff} {
    read_spef -corner $corner $::env(FLOW_START_SPEF)
}
report_stage_timing eco1_0_start
note slack_before [corner_slacks]
set pins_before [net_pins]

# REGISTER LIST
# One name a line, with * as the only wildcard; a bus's name stands for all its bits. A gate line
# names clock gates and their enable pin, whose logic is taken like a register's next state. The
# anchor line names the flop whose clock leaf, scan enable and chain place the new flops take.
set patterns {}
set gate_patterns {}
set anchor_name ""
set handle [open $::env(FLOW_REGISTERS)]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^anchor\s+(\S+)$} $line -> name]} {
        set anchor_name $name
    } elseif {[regexp {^gate\s+(\S+)\s+(\S+)$} $line -> name pin]} {
        lappend gate_patterns [list $name $pin]
    } elseif {[regexp {^\S+$} $line]} {
        lappend patterns $line
    } else {
        error "eco: line '$line' of $::env(FLOW_REGISTERS) is neither a register, a gate nor the anchor"
    }
}
close $handle

proc register_name {instance} {
    regsub {\$_[A-Z0-9_]+$} [string map {\\ ""} $instance] "" name
    return $name
}

proc listed {name patterns} {
    foreach pattern $patterns {
        set glob [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern]
        if {[string match $glob $name] || [string match "$glob\\\[*\\\]" $name]} {
            return $pattern
        }
    }
    return ""
}

proc is_sequential {master} {
    expr {[regexp {^(DFF|SDF|DLL|DHL|ICG)} $master] || [[[ord::get_db] findMaster $master] isBlock]}
}

# NEW NETLIST
# Every cell of the flat netlist with the net on each pin, the driver of each net, and the
# input port bits.
set handle [open $::env(FLOW_NETLIST)]
set text [read $handle]
close $handle
regsub -all {/\*.*?\*/} $text "" text
set inputs [dict create]
set drivers [dict create]
set loads [dict create]
set registers {}
set gates {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^input\s+(\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> range high low port]} {
        if {$range eq ""} {
            dict set inputs $port 1
        } else {
            for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
                dict set inputs "$port\[$bit\]" 1
            }
        }
        continue
    }
    if {[regexp {^assign\s} $statement]} {
        error "eco: the new netlist has assignments, which this stage does not copy: $statement"
    }
    if {![regexp {^([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> master name body]} continue
    if {$master in {module output inout wire}} continue
    set name [string trimleft $name \\]
    set library_master [$db findMaster $master]
    if {$library_master eq "NULL"} {
        error "eco: cell $name of the new netlist has master $master, which the libraries lack"
    }
    set pins [dict create]
    foreach {- pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(\s*(\\\S+|[^()\s]*)\s*\)} $body] {
        set net [string trimleft $net \\]
        if {$net eq ""} continue
        dict set pins $pin $net
        set terminal [$library_master findMTerm $pin]
        if {$terminal eq "NULL"} {
            error "eco: cell $name of the new netlist has no pin $pin on $master"
        }
        if {[$terminal getIoType] eq "OUTPUT"} {
            dict set drivers $net [list $name $pin]
        } else {
            dict lappend loads $net [list $name $pin]
            lappend cell_inputs($name) $net
        }
    }
    set cell_master($name) $master
    set cell_pins($name) $pins
    if {[regexp {^(DFF|SDF|DLL|DHL)} $master]} {
        lappend registers $name
    } elseif {[regexp {^ICG} $master]} {
        lappend gates $name
    }
}
puts "eco: [array size cell_master] cells, [llength $registers] registers and [dict size $inputs] input bits in the new netlist"

# CHANGED AND NEW REGISTERS
# A register of the new netlist that the layout lacks must be listed; a listed one that the
# layout has gets its next state from the new netlist.
proc layout_name {name} {
    string map {[ \\[ ] \\]} $name
}

set changed {}
set added {}
set matched [dict create]
foreach name $registers {
    set pattern [listed [register_name $name] $patterns]
    set inst [$block findInst [layout_name $name]]
    if {$pattern ne ""} {
        dict set matched $pattern 1
        if {$inst eq "NULL"} {
            lappend added $name
        } else {
            lappend changed $name
        }
    } elseif {$inst eq "NULL"} {
        error "eco: register $name of the new netlist is not in the layout and not listed in $::env(FLOW_REGISTERS)"
    }
}
foreach pattern $patterns {
    if {![dict exists $matched $pattern]} {
        error "eco: $pattern in $::env(FLOW_REGISTERS) matches no register of the new netlist"
    }
}
set netlist_registers [dict create]
foreach name $registers {
    dict set netlist_registers [layout_name $name] 1
}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]} [[$inst getMaster] getName]] && ![dict exists $netlist_registers [$inst getName]]} {
        error "eco: flop [$inst getName] of the layout is not in the new netlist; removed registers are not handled"
    }
}
puts "eco: [llength $changed] registers changed, [llength $added] added"

# CHANGED CLOCK GATES
# A listed gate keeps its cell and its clock; only the net on the listed input pin changes.
set gate_ends {}
foreach entry $gate_patterns {
    lassign $entry pattern pin
    set count 0
    foreach name $gates {
        if {[listed $name [list $pattern]] eq ""} continue
        set inst [$block findInst [layout_name $name]]
        if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
            error "eco: clock gate $name of the new netlist is not a clock gate of the layout"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal] || $pin in {CLK SE}} {
            error "eco: $pin of clock gate $name is not an enable input"
        }
        if {![dict exists $cell_pins($name) $pin]} {
            error "eco: $pin of clock gate $name has no net in the new netlist"
        }
        lappend gate_ends [list $name $pin]
        incr count
    }
    if {!$count} {
        error "eco: gate $pattern in $::env(FLOW_REGISTERS) matches no clock gate of the new netlist"
    }
}
puts "eco: [llength $gate_ends] clock-gate enables changed"

# NEW NAMES
# Cells and nets share one name space in Verilog, so nets get a prefix of their own.
proc new_name {prefix name} {
    regsub -all {[^A-Za-z0-9_]} [string trim $name _] _ name
    return $prefix$name
}

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
        error "eco: $name is already a net or cell of the layout"
    }
    odb::dbNet_create $block $name
}

proc new_cell {master name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
        error "eco: $name is already a net or cell of the layout"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    note added $name $master
    return $inst
}

# CONE BOUNDARY
# An input port's net reaches the logic through its input buffer, so a cone takes the buffer's
# output. A register or macro output is taken from the cell of the same name in the layout.
# A port under case analysis got no buffer and enters through an inverter instead; a new
# inverter behind that one gives the port's own value.
proc port_signal {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco: port $port of the new netlist is not in the layout"
    }
    set iterms [[$bterm getNet] getITerms]
    set first [[lindex $iterms 0] getInst]
    set master [[$first getMaster] getName]
    if {[llength $iterms] != 1 || ![regexp {^(BUF|HB|INV)} $master]} {
        error "eco: port $port does not enter the logic through exactly one buffer or inverter"
    }
    set output [[$first findITerm Y] getNet]
    if {[string match INV* $master]} {
        set inverter [new_cell INVx1_ASAP7_75t_L [new_name eco1_ ${port}_port]]
        set restored [new_net [new_name eco1_net_ ${port}_port]]
        [$inverter findITerm A] connect $output
        [$inverter findITerm Y] connect $restored
        return $restored
    }
    return $output
}

# FAN-IN CONES
# Each changed or new register's next-state logic, and each listed gate enable, is walked back to
# register outputs and ports; its gates are copied, never matched to gates that the layout already
# has.
set ends {}
foreach name [concat $changed $added] {
    lappend ends [list $name D]
}
lappend ends {*}$gate_ends
set copied [dict create]
set boundary [dict create]
set queue {}
foreach end $ends {
    lassign $end name pin
    lappend queue [dict get $cell_pins($name) $pin]
}
set visited [dict create]
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    if {[dict exists $inputs $net]} {
        dict set boundary $net [port_signal $net]
        continue
    }
    if {![dict exists $drivers $net]} {
        error "eco: net $net of the new netlist has no driver"
    }
    lassign [dict get $drivers $net] name pin
    if {[regexp {^ICG} $cell_master($name)]} {
        error "eco: a cone reaches the clock gate $name"
    }
    if {[is_sequential $cell_master($name)]} {
        if {$name ni $added} {
            set inst [$block findInst [layout_name $name]]
            if {$inst eq "NULL"} {
                error "eco: cone boundary $name is not in the layout"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco: cone boundary $name/$pin has no net in the layout"
            }
            dict set boundary $net [$iterm getNet]
        }
        continue
    }
    dict set copied $name 1
    if {[info exists cell_inputs($name)]} {
        lappend queue {*}$cell_inputs($name)
    }
}
puts "eco: [dict size $copied] gates in the cones, [dict size $boundary] boundary signals"

# A new register must reach only listed ends, or a register or gate that it reaches is missing
# from the list. The walk goes on through every gate of the new netlist, since a copied gate can
# also feed logic that the layout keeps.
set listed_ends [dict create]
foreach end $ends {
    dict set listed_ends $end 1
}
foreach name $added {
    set queue [list [dict get $cell_pins($name) QN]]
    set reached [dict create]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $reached $net] || ![dict exists $loads $net]} continue
        dict set reached $net 1
        foreach load [dict get $loads $net] {
            lassign $load load_name load_pin
            if {[dict exists $listed_ends [list $load_name $load_pin]]} continue
            if {[is_sequential $cell_master($load_name)]} {
                error "eco: new register $name reaches $load_name/$load_pin, which $::env(FLOW_REGISTERS) does not list"
            }
            dict for {pin output} $cell_pins($load_name) {
                if {[dict exists $drivers $output] && [dict get $drivers $output] eq [list $load_name $pin]} {
                    lappend queue $output
                }
            }
        }
    }
}

# NEW FLOPS
# Scan flops of the synthesized drive and flavor, on the anchor's clock leaf and scan enable.
set anchor ""
foreach inst [$block getInsts] {
    if {[register_name [$inst getName]] eq $anchor_name} {
        set anchor $inst
    }
}
if {$anchor eq ""} {
    error "eco: anchor flop $anchor_name is not in the layout"
}
set clock_net [[$anchor findITerm CLK] getNet]
set enable_net [[$anchor findITerm SE] getNet]
set flops {}
foreach name [lsort $added] {
    if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(L|SL|R)$} $cell_master($name) -> edge drive flavor]} {
        error "eco: new register $name is a $cell_master($name), which has no scan twin"
    }
    set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor] [layout_name $name]]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $enable_net
    set output [new_net [new_name eco1_net_ [dict get $cell_pins($name) QN]]]
    [$flop findITerm QN] connect $output
    dict set boundary [dict get $cell_pins($name) QN] $output
    lappend flops $flop
    note added [$flop getName] [[$flop getMaster] getName]
}

# CONE GATES
foreach name [lsort [dict keys $copied]] {
    set inst [new_cell $cell_master($name) [new_name eco1_ $name]]
    dict for {pin net} $cell_pins($name) {
        if {![dict exists $boundary $net]} {
            dict set boundary $net [new_net [new_name eco1_net_ $net]]
        }
        [$inst findITerm $pin] connect [dict get $boundary $net]
    }
}

# NEXT STATE
# The changed registers and gates leave their old logic, which is swept below, and the new flops
# take theirs.
set old_nets {}
foreach end [concat [lmap name $changed {list $name D}] $gate_ends] {
    lassign $end name pin
    set iterm [[$block findInst [layout_name $name]] findITerm $pin]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [dict get $boundary [dict get $cell_pins($name) $pin]]
}
foreach flop $flops name [lsort $added] {
    [$flop findITerm D] connect [dict get $boundary [dict get $cell_pins($name) D]]
}

# SCAN CHAIN
# The new flops follow the anchor in its chain. The chain inverts at every flop, as SDFH has
# only QN.
set anchor_output [[$anchor findITerm QN] getNet]
set successors {}
foreach iterm [$anchor_output getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    set drives_scan_out 0
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [string match scan_out* [[$pin getNet] getName]]} {
            set drives_scan_out 1
        }
    }
    if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_lockup_* [$inst getName]] || $drives_scan_out} {
        lappend successors $iterm
    }
}
if {[llength $successors] != 1} {
    error "eco: the anchor [$anchor getName] has [llength $successors] chain successors, one expected"
}
set successor [lindex $successors 0]
$successor disconnect
set previous $anchor_output
foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
}
$successor connect $previous
puts "eco: [llength $flops] flops after [$anchor getName], before [[$successor getInst] getName]"

# DEAD LOGIC
# Cells whose outputs no longer reach a load are removed, and their inputs are looked at again.
# Flops, clock gates, macros, taps, fillers and port buffers stay.
proc removable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [is_sequential [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]]} {
            return 0
        }
    }
    return 1
}

proc has_load {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

# Nets are held by name, since a net goes away with its last cell.
set queue $old_nets
set removed 0
while {[llength $queue]} {
    set net [$block findNet [lindex $queue end]]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [has_load $net]} continue
    set net_drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend net_drivers [$iterm getInst]
        }
    }
    if {![llength $net_drivers]} {
        if {![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
        continue
    }
    set inst [lindex $net_drivers 0]
    if {[llength $net_drivers] != 1 || ![removable $inst]} continue
    set live 0
    set gate_inputs {}
    set gate_outputs {}
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
        if {[$iterm isInputSignal]} {
            lappend gate_inputs [$pin_net getName]
        } else {
            lappend gate_outputs [$pin_net getName]
            if {[has_load $pin_net]} {
                set live 1
            }
        }
    }
    if {$live} continue
    note removed [$inst getName] [[$inst getMaster] getName]
    odb::dbInst_destroy $inst
    incr removed
    foreach name $gate_outputs {
        set output [$block findNet $name]
        if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
            odb::dbNet_destroy $output
        }
    }
    lappend queue {*}$gate_inputs
}
puts "eco: $removed cells removed"

# NETS TO ROUTE AGAIN
set pins_after [net_pins]
set rerouted [changed_nets $pins_before $pins_after]
foreach name $rerouted {
    note net $name
}
set gone 0
foreach name [dict keys $pins_before] {
    if {![dict exists $pins_after $name]} {
        note removed_net $name
        incr gone
    }
}
puts "eco: [llength $rerouted] nets changed their pins, $gone nets removed"
close $record

save_stage eco1_1_patch
