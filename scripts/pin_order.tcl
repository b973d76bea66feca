set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(PIN_ORDER_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc stop {message} {
    puts stderr "pin_order: $message"
    exit 1
}

proc um {value} {
    return [format %.3f [expr {$value / $::dbu}]]
}

proc paragraph {channel text} {
    set line ""
    foreach word [split $text " "] {
        if {$line ne "" && [string length "$line $word"] > 78} {
            puts $channel $line
            set line $word
        } elseif {$line eq ""} {
            set line $word
        } else {
            append line " $word"
        }
    }
    puts $channel $line
    puts $channel ""
}

proc group_of {name} {
    switch -glob -- $name {
        tbus_* { return "through bus" }
        xgem_* { return "XGEM" }
        phy_* { return "PHY" }
        bwm_* { return "bandwidth map" }
        rpt_* { return "report" }
        rng_strobe { return "ranging strobe" }
        core_clk - hclk - core_rst_n - hresetn - scan_en - test_mode { return "clock, reset and mode" }
        scan_in* - scan_out* { return "scan" }
        h* { return "AHB" }
    }
    return ""
}

# PINS BY EDGE
# Each entry is {position name layer x y}, position being y on the west and east edges and x on
# the north and south edges.
set edges {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins] || ![llength [[lindex $bpins 0] getBoxes]]} {
        stop "$name has no pin shape"
    }
    if {[group_of $name] eq ""} {
        stop "$name belongs to no interface group"
    }
    set shape [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$box xMin] <= [$die xMin]} {
        dict lappend edges west [list $y $name $layer $x $y]
    } elseif {[$box xMax] >= [$die xMax]} {
        dict lappend edges east [list $y $name $layer $x $y]
    } elseif {[$box yMax] >= [$die yMax]} {
        dict lappend edges north [list $x $name $layer $x $y]
    } elseif {[$box yMin] <= [$die yMin]} {
        dict lappend edges south [list $x $name $layer $x $y]
    } else {
        stop "$name is not on the die edge"
    }
}
dict for {edge pins} $edges {
    if {![llength $pins]} {
        stop "no signal pins on the $edge edge"
    }
    dict set edges $edge [lsort -real -index 0 [lsort -dictionary -index 1 $pins]]
}

# THROUGH BUS
# The pins were asked for at 5.0 um plus 0.512 um a bit and land on the nearest M6 track, so bit 0
# may sit up to half a track step (32 nm) off 5.0 um. Every later bit must follow exactly.
set tbus_pitch [expr {round(0.512 * $dbu)}]
set first [$block findBTerm "tbus_in\[0\]"]
if {$first eq "NULL"} {
    stop "tbus_in\[0\] is missing"
}
set bottom_in [[$first getBBox] yCenter]
if {abs($bottom_in - 5.0 * $dbu) > 0.032 * $dbu} {
    stop "tbus_in\[0\] at y = [um $bottom_in] um, not at 5.0 um"
}
set wrong {}
for {set bit 0} {$bit < 144} {incr bit} {
    set expected [expr {$bottom_in + $bit * $tbus_pitch}]
    foreach bus {tbus_in tbus_out} edge {east west} {
        set bterm [$block findBTerm "$bus\[$bit\]"]
        if {$bterm eq "NULL"} {
            stop "$bus\[$bit\] is missing"
        }
        set y [[$bterm getBBox] yCenter]
        set found [lsearch -exact -index 1 [dict get $edges $edge] "$bus\[$bit\]"]
        if {$y != $expected || $found < 0} {
            lappend wrong "$bus\[$bit\] at y = [um $y] um"
        }
    }
}
if {[llength $wrong]} {
    stop "through-bus bits off [um $bottom_in] um + 0.512 um a bit: [lrange $wrong 0 9]"
}
if {[$block findBTerm "tbus_in\[144\]"] ne "NULL" || [$block findBTerm "tbus_out\[144\]"] ne "NULL"} {
    stop "through bus wider than 144 bits"
}
set top_y [expr {$bottom_in + 143 * $tbus_pitch}]

# MACRO BAND LANDMARKS
set queue_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend queue_boxes [$inst getBBox]
    }
}
if {[llength $queue_boxes] != 8} {
    stop "[llength $queue_boxes] queue macros, expected 8"
}
set queue_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $queue_boxes]
set gap_left [[lindex $queue_boxes 3] xMax]
set gap_right [[lindex $queue_boxes 4] xMin]
set band_east [[lindex $queue_boxes 7] xMax]

# GROUPS ALONG EACH EDGE
# A run is a stretch of one group with no gap over 10 um between neighbours.
proc runs {pins axis} {
    set result {}
    set previous_group ""
    set previous_position ""
    foreach pin $pins {
        lassign $pin position name
        set group [group_of $name]
        if {$group ne $previous_group || $position - $previous_position > 10 * $::dbu} {
            lappend result [list $group 0 $position $position $name]
        }
        set last [lindex $result end]
        lset result end [list $group [expr {[lindex $last 1] + 1}] [lindex $last 2] $position [lindex $last 4]]
        set previous_group $group
        set previous_position $position
    }
    set phrases {}
    foreach run $result {
        lassign $run group count first last name
        if {$count == 1} {
            lappend phrases "``$name`` alone at $axis = [um $first] um"
        } else {
            lappend phrases "the $group pins ($count, $axis [um $first] to [um $last] um)"
        }
    }
    return [join $phrases ", then "]
}

# BIT ORDER
# For each bus, where bit 0 sits among its bits, counted from the south or west end, and whether
# the bits follow their index along the edge.
set buses {}
dict for {edge pins} $edges {
    foreach pin $pins {
        if {[regexp {^(.*)\[([0-9]+)\]$} [lindex $pin 1] -> bus bit]} {
            dict lappend buses $bus [list $edge $bit [lindex $pin 0]]
        }
    }
}
set bus_rows {}
foreach bus [lsort [dict keys $buses]] {
    set bits [dict get $buses $bus]
    set edge [lindex $bits 0 0]
    if {[llength [lsort -unique [lmap entry $bits {lindex $entry 0}]]] > 1} {
        stop "$bus is split over more than one edge"
    }
    set from [expr {$edge in {west east} ? "south" : "west"}]
    set to [expr {$edge in {west east} ? "north" : "east"}]
    set count [llength $bits]
    set order [lmap entry [lsort -real -index 2 $bits] {lindex $entry 1}]
    set rank [expr {[lsearch -exact $order 0] + 1}]
    if {$rank == 0} {
        stop "$bus has no bit 0"
    }
    if {$rank == 1} {
        set where "${from}most"
    } elseif {$rank == $count} {
        set where "${to}most"
    } else {
        set where "$rank of $count from the $from"
    }
    set ascending [lsort -integer $order]
    if {$order eq $ascending} {
        set sequence "rising to the $to"
    } elseif {$order eq [lreverse $ascending]} {
        set sequence "rising to the $from"
    } else {
        set sequence "not in index order"
    }
    lappend bus_rows [list $edge $bus $count $where $sequence]
}

# DOCUMENT
set rst [open $::env(PIN_ORDER_RST) w]
puts $rst ".. Generated by scripts/pin_order.tcl (make pin-order) from the routed DEF; do not edit."
puts $rst ""
puts $rst "======================"
puts $rst "Penichel-UTC pin order"
puts $rst "======================"
puts $rst ""
set total [tcl::mathop::+ {*}[lmap {edge pins} $edges {llength $pins}]]
paragraph $rst "The routed block of run $::env(PIN_ORDER_RUN) has $total signal and clock pins on a die\
of [um [$die dx]] x [um [$die dy]] um. The tables give each pin's layer and centre, in um from\
the die's south-west corner, edge by edge and in order along the edge: the west and\
east edges from south to north, the north and south edges from west to east."
puts $rst "Through bus"
puts $rst "==========="
puts $rst ""
paragraph $rst "Bit i of ``tbus_in`` (east edge) and bit i of ``tbus_out`` (west edge) sit at\
the same height on M6, so the bus runs straight across the macro band. Bit 0 is at the\
south end, at y = [um $bottom_in] um (the M6 track nearest to 5.0 um), and each bit\
stands 0.512 um (eight M6 tracks) above the one before, up to bit 143 at\
y = [um $top_y] um. The generator checks every bit against this and writes no tables\
when one is off."
paragraph $rst "The Penichel-UTC specification (section Floorplan) puts each end in its neighbor's\
bit order. The east edge therefore follows the bit order of the downstream decoder\
and the west edge that of the packet engine, bit 0 southmost on both."
puts $rst "Interface groups"
puts $rst "================"
puts $rst ""
paragraph $rst "Apart from the through bus, each group of pins was given its edge, and most\
groups a range along it, and the router chose the order inside that. From south to north, the west\
edge holds [runs [dict get $edges west] y]. The east edge holds\
[runs [dict get $edges east] y]."
paragraph $rst "From west to east, the north edge holds [runs [dict get $edges north] x]."
set south [dict get $edges south]
set clock_pins {}
set scan_pins {}
foreach pin $south {
    switch -- [group_of [lindex $pin 1]] {
        "clock, reset and mode" { lappend clock_pins [lindex $pin 0] }
        scan { lappend scan_pins [lindex $pin 0] }
    }
}
if {![llength $clock_pins] || ![llength $scan_pins]} {
    stop "clock or scan pins missing from the south edge"
}
set in_gap [expr {[tcl::mathfunc::min {*}$clock_pins] > $gap_left && [tcl::mathfunc::max {*}$clock_pins] < $gap_right}]
set under_east [expr {[tcl::mathfunc::min {*}$scan_pins] > $band_east}]
paragraph $rst "From west to east, the south edge holds [runs $south x]. The clock, reset and\
mode pins sit [expr {$in_gap ? "inside" : "outside"}] the gap of the macro band between its\
second and third pair (x [um $gap_left] to [um $gap_right] um), and the scan pins\
[expr {$under_east ? "all" : "not all"}] lie east of the band's east end (x = [um $band_east] um)."
paragraph $rst "The bit order of each bus outside the through bus was left to the router, so bit 0\
is often at neither end."
puts $rst ".. list-table:: Bit order of the buses"
puts $rst "   :header-rows: 1"
puts $rst ""
puts $rst "   * - Bus"
puts $rst "     - Edge"
puts $rst "     - Bits"
puts $rst "     - Bit 0"
puts $rst "     - Order"
foreach edge {west east north south} {
    foreach row $bus_rows {
        lassign $row bus_edge bus count where sequence
        if {$bus_edge ne $edge} continue
        puts $rst "   * - ``$bus``"
        puts $rst "     - $edge"
        puts $rst "     - $count"
        puts $rst "     - $where"
        puts $rst "     - $sequence"
    }
}

foreach edge {west east north south} {
    set title "[string totitle $edge] edge"
    puts $rst ""
    puts $rst $title
    puts $rst [string repeat = [string length $title]]
    puts $rst ""
    puts $rst ".. list-table::"
    puts $rst "   :header-rows: 1"
    puts $rst ""
    puts $rst "   * - Pin"
    puts $rst "     - Layer"
    puts $rst "     - x (um)"
    puts $rst "     - y (um)"
    foreach pin [dict get $edges $edge] {
        lassign $pin position name layer x y
        puts $rst "   * - ``$name``"
        puts $rst "     - $layer"
        puts $rst "     - [um $x]"
        puts $rst "     - [um $y]"
    }
}
close $rst
puts "pin_order: $total pins written to $::env(PIN_ORDER_RST)"
