# SPARE FLOP CLOCKS
# The tree builder would give the spare flops buffers of their own, so their clock pins leave the
# net before the tree is built. Afterwards each joins the leaf that clocks the register nearest to
# it, gated or not, and is clocked like its neighbours without a buffer of its own. A fix that
# needs another clock moves the pin in metal.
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

# Station flops move to early branches after the tree is built, so their leaves are not joined.
proc join_spare_clocks {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sinks {}
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {[string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
        if {[regexp {^u_through_bus\.(east|middle)_q} [$inst getName]] || [$iterm getNet] eq "NULL"} continue
        set box [$inst getBBox]
        lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [$iterm getNet] [$inst getName]]
    }
    if {![llength $sinks]} {
        error "spare clocks: no core_clk register to join"
    }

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
        set microns [expr {$best_distance / double($dbu)}]
        set total [expr {$total + $microns}]
        set farthest [expr {max($farthest, $microns)}]
        incr count
        puts [format "spare clocks: %s on %s, %.1f um from %s" [$inst getName] [$net getName] $microns $register]
    }
    puts [format "spare clocks: %d spare flops joined to core_clk leaves, %.1f um from the nearest register on average, %.1f um at most" \
        $count [expr {$count ? $total / $count : 0.0}] $farthest]
}
