set def_file [lindex $argv 0]
set limit_pct 28.0

# COMPONENTS
# Every standard cell of the DEF counts by its flavor suffix. Macros and the physical-only cells
# (taps, fillers, decaps) carry no logic and are left out of the share.
set handle [open $def_file]
set in_components 0
set flavors [dict create L 0 SL 0 R 0]
set excluded [dict create]
set components 0
set declared -1
while {[gets $handle line] >= 0} {
    if {!$in_components} {
        if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
            set in_components 1
        }
        continue
    }
    if {[regexp {^END COMPONENTS} $line]} break
    if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} continue
    incr components
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        dict incr excluded "physical-only cells (taps, fillers, decaps)"
    } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavor]} {
        dict incr flavors $flavor
    } else {
        dict incr excluded "$master (macro or cell without a flavor)"
    }
}
close $handle

if {$declared < 0 || $components != $declared} {
    puts "FAIL check_slvt: read $components components from $def_file, the DEF declares $declared"
    exit 1
}

set cells [expr {[dict get $flavors L] + [dict get $flavors SL] + [dict get $flavors R]}]
if {$cells == 0} {
    puts "FAIL check_slvt: no standard cells in $def_file"
    exit 1
}
set share [expr {100.0 * [dict get $flavors SL] / $cells}]
dict for {master count} $excluded {
    puts "check_slvt: excluded $count $master"
}
set detail [format "SLVT %d of %d standard cells (%.2f%%, limit %.0f%%), LVT %d, RVT %d" \
    [dict get $flavors SL] $cells $share $limit_pct [dict get $flavors L] [dict get $flavors R]]
if {$share > $limit_pct} {
    puts "FAIL check_slvt: $detail"
    exit 1
}
puts "PASS check_slvt: $detail"
