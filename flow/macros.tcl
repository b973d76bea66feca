source $::env(FLOW_DIR)/setup.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]

# place_macro puts the pins on M4 tracks and can move a macro up by up to one track pitch,
# so north-edge macros are aimed one pitch below the edge.
set north_edge [expr {$core_top - 0.048}]

# Macros are found by master and by the instance path of their unit, and the count must match,
# so a macro that moved to another unit stops the stage here and not in a later check.
proc find_macros {master path_pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $path_pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != $count} {
        error "macros: [llength $found] instances of $master under $path_pattern, $count expected"
    }
    return [lsort -dictionary $found]
}

# Every kit macro has its pins on its left edge, so MY turns them to face east.
proc place_at {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# MACRO BAND
# The eight queue macros stand in four pairs along the south edge. Within a pair the pins face
# a 12 um channel that holds the address, write and read registers. The pairs stand back to
# back, and a 12 um gap between the second and third pair holds the middle through-bus station.
# The 8 um west column holds the west station.
set queue_macros [find_macros fakeram_256x128 {u_prefetch.*} 8]
set queue_width 16.72
set channel 12.0
set middle_gap 12.0
set x [expr {$core_left + 8.0}]
foreach {west east} $queue_macros pair {0 1 2 3} {
    if {$pair == 2} {
        set x [expr {$x + $middle_gap}]
    }
    place_at $west $x $core_bottom MY
    place_at $east [expr {$x + $queue_width + $channel}] $core_bottom R0
    set x [expr {$x + 2 * $queue_width + $channel}]
}
set band_end $x
set east_region [expr {$band_end + 3.24}]

# NORTH STRIP, EAST END
# The two allocation tables face each other across a channel, and the pattern store stands back
# to back with the second table, its pins towards the output stage in the east region.
set table_width 16.72
set table_height 42.0
set pattern_width 8.36
set table_macros [find_macros fakeram_256x64 {u_engine.*} 2]
set pattern_store [find_macros fakeram7_256x32 {u_output.*} 1]
set pattern_x [expr {$east_region - $pattern_width}]
set table1_x [expr {$pattern_x - $table_width}]
set table0_x [expr {$table1_x - $channel - $table_width}]
set north_y [expr {$north_edge - $table_height}]
place_at $pattern_store $pattern_x $north_y MY
place_at [lindex $table_macros 1] $table1_x $north_y R0
place_at [lindex $table_macros 0] $table0_x $north_y MY

# NORTH STRIP, MIDDLE
# PLOAM and report stores face each other across a channel on the north edge, over the burst assembler.
set ploam_store [find_macros fakeregfile_64x64 {u_assembler.*} 1]
set report_store [find_macros fakeram7_256x32 {u_assembler.*} 1]
set store_width 8.36
set stores_x [expr {($core_left + $table0_x) / 2.0 - $store_width - $channel / 2.0}]
place_at $ploam_store $stores_x [expr {$north_edge - 28.0}] MY
place_at $report_store [expr {$stores_x + $store_width + $channel}] [expr {$north_edge - 42.0}] R0

# EAST REGION
# The base-matrix store sits on the north edge in the middle of the encoder.
set base_matrix [find_macros fakeregfile_128x64 {u_encoder.*} 1]
set base_x [expr {($east_region + $core_right) / 2.0 - $store_width / 2.0}]
place_at $base_matrix $base_x [expr {$north_edge - 33.6}] R0

check_macros

# KEEP-OUTS
# A 2 um halo round every macro keeps cells off its edges and leaves room for the grid's vias.
set halo 2.0
set halo_dbu [expr {int($halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {int(max([$box xMin] - $halo_dbu, [$core xMin]))}] \
        [expr {int(max([$box yMin] - $halo_dbu, [$core yMin]))}] \
        [expr {int(min([$box xMax] + $halo_dbu, [$core xMax]))}] \
        [expr {int(min([$box yMax] + $halo_dbu, [$core yMax]))}] $inst
}

# TAPS
# Rows are cut round the macros and their halos first, so that every row piece gets end taps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

save_stage 2_2_macros
