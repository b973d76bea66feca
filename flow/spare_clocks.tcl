# SPARE FLOP CLOCKS
# The tree builder would give the spare flops buffers of their own, so their clock pins leave the
# net before the tree is built. Afterwards each joins the nearest ungated core_clk leaf, the leaf
# of the nearest register whose clock passes no clock gate, and is clocked like its neighbours
# without a buffer of its own. A spare flop on a gated leaf can't take a register bit
# that its gate does not enable. A fix that needs another clock moves the pin in metal.
proc detach_spare_clocks {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_*_flop [$inst getName]]} continue
        set iterm [$inst findITerm CLK]
        if {[$iterm getNet] eq "NULL"} continue
        $iterm disconnect
        incr count
    }
    puts "spare clocks: $count spare flops taken off the clock net"
}

# How a clock net starts, through buffers and inverters: "ungated" at the core_clk port, "gated"
# where a clock gate drives it, or the name of the port or cell that starts it otherwise.
proc clock_net_start {net} {
    set start $net
    while {![info exists ::clock_net_starts($net)]} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set ::clock_net_starts($net) [expr {[$bterm getName] eq "core_clk" ? "ungated" : [$bterm getName]}]
            }
        }
        if {[info exists ::clock_net_starts($net)]} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            set ::clock_net_starts($net) "an undriven net"
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set ::clock_net_starts($net) gated
            break
        }
        if {![regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]} {
            set ::clock_net_starts($net) [$driver getName]
            break
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            set ::clock_net_starts($net) [$driver getName]
            break
        }
        set net $input
    }
    set ::clock_net_starts($start) $::clock_net_starts($net)
}

# Station flops move to early branches after the tree is built, so their leaves are not joined.
# Nor are the leaves of the clock gates' own clock pins, which the tree clocks 45 to 95 ps ahead
# of the registers at FF.
proc join_spare_clocks {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sinks {}
    set gated 0
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {[string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
        if {[regexp {^u_through_bus\.(east|middle)_q} [$inst getName]] || [$iterm getNet] eq "NULL"} continue
        if {[clock_net_start [$iterm getNet]] ne "ungated"} {
            incr gated
            continue
        }
        set box [$inst getBBox]
        lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [$iterm getNet] [$inst getName]]
    }
    if {![llength $sinks]} {
        error "spare clocks: no core_clk register on an ungated leaf to join"
    }
    puts "spare clocks: [llength $sinks] registers on ungated core_clk leaves, $gated on gated or other leaves left out"

    set count 0
    set total 0.0
    set farthest 0.0
    foreach inst [$block getInsts] {
        if {![string match spare_*_flop [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set best_distance inf
        foreach sink $sinks {
            lassign $sink sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$distance < $best_distance} {
                set best $sink
                set best_distance $distance
            }
        }
        lassign $best sink_x sink_y net register
        set iterm [$inst findITerm CLK]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
        if {[clock_net_start $net] ne "ungated"} {
            error "spare clocks: [$inst getName] joined [$net getName], which is not an ungated core_clk leaf"
        }
        set microns [expr {$best_distance / double($dbu)}]
        set total [expr {$total + $microns}]
        set farthest [expr {max($farthest, $microns)}]
        incr count
        puts [format "spare clocks: %s on %s, %.1f um from %s" [$inst getName] [$net getName] $microns $register]
    }
    puts [format "spare clocks: %d spare flops joined to ungated core_clk leaves, %.1f um from their register on average, %.1f um at most" \
        $count [expr {$count ? $total / $count : 0.0}] $farthest]
}
