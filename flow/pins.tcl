source $::env(FLOW_DIR)/setup.tcl
load_stage 2_2_macros

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

# LANDMARKS
# Read off the placed macros: the band's top, the middle gap's sides, the band's east end, and the
# channels of the north stores and of the allocation tables.
proc macro_boxes {master} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] / $::dbu}] [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
        }
    }
    lsort -real -index 0 $boxes
}

set queues [macro_boxes fakeram_256x128]
set tables [macro_boxes fakeram_256x64]
set ploam [lindex [macro_boxes fakeregfile_64x64] 0]
set report {}
foreach box [macro_boxes fakeram7_256x32] {
    if {[lindex $box 0] > [lindex $ploam 1] && $report eq ""} {
        set report $box
    }
}
set band_top [lindex $queues 0 2]
set gap_west [lindex $queues 3 1]
set gap_east [lindex $queues 4 0]
set band_end [lindex $queues 7 1]
set store_channel [expr {([lindex $ploam 1] + [lindex $report 0]) / 2.0}]
set table_channel [expr {([lindex $tables 0 1] + [lindex $tables 1 0]) / 2.0}]

# The same landmarks in release 1.4, whose pin table gives the edges and the order on each.
set old_width 295.92
set old_height 150.12
set old_band_top 86.16
set old_gap_west 108.04
set old_gap_east 123.04
set old_band_end 213.92
set old_store_channel 82.76
set old_table_channel 186.08

# Positions along an edge follow the landmarks piece by piece, so the order on every edge stays
# release 1.4's, the through bus keeps its heights under the band's top, and each group keeps
# its place against the macros that it serves.
proc map_linear {value points} {
    foreach {from_a to_a} [lrange $points 0 1] break
    foreach {from_b to_b} [lrange $points 2 end] {
        if {$value <= $from_b} {
            return [expr {$to_a + ($value - $from_a) * ($to_b - $to_a) / ($from_b - $from_a)}]
        }
        set from_a $from_b
        set to_a $to_b
    }
    return $to_a
}

set side_points [list 0.0 0.0 $old_band_top $band_top $old_height $die_height]
set north_points [list 0.0 0.0 $old_store_channel $store_channel $old_table_channel $table_channel $old_width $die_width]
set south_points [list 0.0 0.0 $old_gap_west $gap_west $old_gap_east $gap_east $old_band_end $band_end $old_width $die_width]

# PIN TABLE OF RELEASE 1.4
set pins {}
set table [open $::env(FLOW_DIR)/pins_release_1.4.tsv]
while {[gets $table line] >= 0} {
    if {[string index $line 0] eq "#"} continue
    lassign [split $line "\t"] name edge layer x1 y1 x2 y2
    if {$edge in {west east}} {
        set along [expr {($y1 + $y2) / 2.0}]
        set target [map_linear $along $side_points]
    } else {
        set along [expr {($x1 + $x2) / 2.0}]
        set target [map_linear $along [expr {$edge eq "north" ? $north_points : $south_points}]]
    }
    lappend pins [list $name $edge $layer $along $target [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}
close $table

# TRACKS
# Each pin takes the nearest track of its layer that keeps two tracks to the pin before it on the
# same edge and layer, walking each edge in release 1.4's order.
proc layer_tracks {layer vertical} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks {}
    foreach coordinate [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
        lappend tracks [expr {$coordinate / $::dbu}]
    }
    return $tracks
}

set placed 0
foreach edge {west east north south} {
    set vertical [expr {$edge in {north south}}]
    set edge_pins [lsort -real -index 3 [lsearch -all -inline -index 1 $pins $edge]]
    foreach layer [lsort -unique [lmap pin $edge_pins {lindex $pin 2}]] {
        set tracks [layer_tracks $layer $vertical]
        set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
        set last -1.0e9
        foreach pin [lsearch -all -inline -index 2 $edge_pins $layer] {
            lassign $pin name - - - target width height
            set best ""
            foreach track $tracks {
                if {$track < $last + 2 * $pitch - 0.001} continue
                if {$best eq "" || abs($track - $target) < abs($best - $target)} {
                    set best $track
                } elseif {$track > $target} {
                    break
                }
            }
            if {$best eq ""} {
                error "pins: no free $layer track on the $edge edge for $name"
            }
            set last $best
            switch $edge {
                west { set location [list [expr {$width / 2.0}] $best] }
                east { set location [list [expr {$die_width - $width / 2.0}] $best] }
                north { set location [list $best [expr {$die_height - $height / 2.0}]] }
                south { set location [list $best [expr {$height / 2.0}]] }
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
            incr placed
        }
    }
}

set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr ports
    }
}
if {$placed != $ports} {
    error "pins: the pin table of release 1.4 places $placed pins for $ports signal ports"
}

# ORDER
# Every edge must hold release 1.4's pins in release 1.4's order.
foreach edge {west east north south} {
    set old_order [lmap pin [lsort -real -index 3 [lsearch -all -inline -index 1 $pins $edge]] {lindex $pin 0}]
    set new_edge {}
    foreach bterm [$block getBTerms] {
        set box [$bterm getBBox]
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMax] >= [$die yMax] ? "north" : "south"}]
        if {$side ne $edge} continue
        lappend new_edge [list $name [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]]
    }
    set new_order [lmap pin [lsort -integer -index 1 $new_edge] {lindex $pin 0}]
    if {$new_order ne $old_order} {
        error "pins: the $edge edge differs from release 1.4's order"
    }
    puts "pins: $edge edge, [llength $new_order] pins in release 1.4's order"
}

save_stage 2_3_pins
