set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc verdict {name ok detail} {
    puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc setting {file pattern} {
    set handle [open $::flow_dir/$file]
    set text [read $handle]
    close $handle
    if {![regexp -line $pattern $text -> value]} {
        return ""
    }
    return $value
}

# OUTLINE
# The compact outline: die 272.16 x 138.24 um and core 267.84 x 133.92 um, 2.16 um inside it.
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set frozen_die [expr {abs($die_width - 272.16) < 0.001 && abs($die_height - 138.24) < 0.001 && $die_width * $die_height <= 37760.0}]
verdict die $frozen_die [format "die %.2f x %.2f um, set at 272.16 x 138.24 um, within 37,760 um2" $die_width $die_height]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_x [expr {[$core xMin] / $dbu}]
set core_y [expr {[$core yMin] / $dbu}]
set frozen_core [expr {abs($core_width - 267.84) < 0.001 && abs($core_height - 133.92) < 0.001 \
    && abs($core_x - 2.16) < 0.001 && abs($core_y - 2.16) < 0.001}]
verdict core $frozen_core [format "core %.2f x %.2f um at (%.2f, %.2f), set at 267.84 x 133.92 um at (2.16, 2.16)" \
    $core_width $core_height $core_x $core_y]
set aspect [expr {$core_width / $core_height}]
verdict outline [expr {abs($aspect - 2.0) < 0.01}] [format "core aspect %.3f, long axis east-west" $aspect]

# UTILIZATION
# The compact core starts at 64% with the synthesized area. Taps, scan flops, spares, port
# buffers and repair add to it, and the placed design must stay routable.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict utilization [expr {$utilization >= 60.0 && $utilization <= 78.0}] [format "placed %.1f%% (cells %.0f um2, macros %.0f um2), between 60 and 78" $utilization $cell_area $macro_area]

# MACRO ORIENTATION
# Queue macros alternate MY and R0 from west to east, so each pair faces its channel.
set queues {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend queues [list [[$inst getBBox] xMin] $inst]
    }
}
set index 0
set wrong {}
foreach entry [lsort -integer -index 0 $queues] {
    set inst [lindex $entry 1]
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected || [[$inst getBBox] yMin] != [$core yMin]} {
        lappend wrong "[$inst getName] [$inst getOrient]"
    }
    incr index
}
verdict macro_band [expr {$index == 8 && ![llength $wrong]}] "$index queue macros on the south edge in mirrored pairs $wrong"
set turned {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 MY}} {
        lappend turned "[$inst getName] [$inst getOrient]"
    }
}
verdict macro_upright [expr {![llength $turned]}] "every macro R0 or MY $turned"

# KEEP-OUTS
set missing {}
set intruders 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set halo_found 0
    foreach blockage [$block getBlockages] {
        if {[$blockage getInstance] eq $inst} {
            set halo_found 1
        }
    }
    if {!$halo_found} {
        lappend missing [$inst getName]
    }
}
# Cells sit only on rows, so a row that reaches into a halo is a cell that may.
set halo [expr {int(1.9 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macro_boxes {
        if {[$box xMin] < [$macro xMax] + $halo && [$macro xMin] - $halo < [$box xMax]
                && [$box yMin] < [$macro yMax] + $halo && [$macro yMin] - $halo < [$box yMax]} {
            incr intruders
        }
    }
}
verdict keepouts [expr {![llength $missing] && !$intruders}] "halo on every macro, $intruders rows inside 2 um of a macro $missing"

# PIN SIDES
proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}
set sides {
    west {xgem_* tbus_out*}
    east {phy_* tbus_in*}
    north {bwm_* rpt_* rng_strobe hsel hwrite hready haddr* htrans* hsize* hwdata* hreadyout hresp hrdata*}
    south {core_clk hclk core_rst_n hresetn scan_en test_mode scan_in* scan_out*}
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $side
            }
        }
    }
    incr counted
    if {$expected eq "" || [pin_side $bterm] ne $expected} {
        lappend misplaced "$name [pin_side $bterm]"
    }
}
verdict pin_sides [expr {![llength $misplaced]}] "$counted signal pins [lrange $misplaced 0 9]"
set skewed 0
for {set bit 0} {$bit < 144} {incr bit} {
    set west [[$block findBTerm "tbus_out\[$bit\]"] getBBox]
    set east [[$block findBTerm "tbus_in\[$bit\]"] getBBox]
    if {abs([$west yCenter] - [$east yCenter]) > 0} {
        incr skewed
    }
}
verdict tbus_heights [expr {!$skewed}] "$skewed through-bus bits with tbus_in and tbus_out at different heights"

# SCAN FLOPS
# Only the two flops of each reset synchronizer keep their asynchronous clear and stay off scan.
# Spare flops are scan flops that stay off the chains.
set plain 0
set scan 0
set spare 0
set asynchronous 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [string match spare_* [$inst getName]]} {
        incr spare
    } elseif {[string match SDF* $master]} {
        incr scan
    }
    if {[regexp {^DFF[HL]Q} $master]} { incr plain }
    if {[string match DFFASR* $master]} { incr asynchronous }
}
verdict scan_flops [expr {!$plain && $scan > 0 && $asynchronous <= 4}] "$scan scan flops, $spare spare flops, $plain plain flops, $asynchronous reset-synchronizer flops"

# SCAN CHAINS
# Each chain is walked from its scan_in port along the scan path: a scan flop's SI, or through a
# buffer, inverter, delay cell or lockup latch, up to its scan_out port.
proc next_on_chain {net depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port $bterm]
        }
    }
    if {$depth > 8} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|DLL|DHL)} [$master getName]]} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set found [next_on_chain [$out getNet] [expr {$depth + 1}]]
                    if {[llength $found]} {
                        return $found
                    }
                }
            }
        }
    }
    return {}
}
set chain_lengths {}
set broken {}
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set length 0
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    while {$net ne "NULL"} {
        lassign [next_on_chain $net 0] kind object
        if {$kind eq "flop"} {
            incr length
            set net [[$object findITerm QN] getNet]
        } elseif {$kind eq "port"} {
            break
        } else {
            lappend broken $chain
            break
        }
    }
    lappend chain_lengths $length
}
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest [tcl::mathfunc::max {*}$chain_lengths]
verdict chains [expr {![llength $broken] && $longest - $shortest <= 1 && [tcl::mathop::+ {*}$chain_lengths] == $scan}] \
    "16 chains of $shortest to $longest flops, [tcl::mathop::+ {*}$chain_lengths] of $scan scan flops on them, broken: [list $broken]"

# ROUTING LAYERS
set signal_layers [setting setup.tcl {set_routing_layers -signal (M[0-9]-M[0-9])}]
verdict signal_layers [expr {$signal_layers eq "M2-M7"}] "flow routes signals on $signal_layers"
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[[$bterm getNet] getSigType] ni {POWER GROUND} && $layer in {M1 M8 M9 Pad}} {
                lappend high_pins "[$bterm getName] $layer"
            }
        }
    }
}
verdict pin_layers [expr {![llength $high_pins]}] "signal pins on M2 to M7 [lrange $high_pins 0 4]"
set strap_layers {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            # Via stacks leave short landing shapes on the layers they cross; only straps count.
            if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > 5 * $dbu} {
                lappend strap_layers [[$wire getTechLayer] getName]
            }
        }
    }
}
set strap_layers [lsort -unique $strap_layers]
verdict supply_layers [expr {"M6" ni $strap_layers && "M7" ni $strap_layers && "M8" in $strap_layers && "M9" in $strap_layers}] "supply straps on $strap_layers"

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
