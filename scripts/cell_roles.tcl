set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64}
set faults {}

proc fault {message} {
    lappend ::faults $message
    puts "cell_roles: $message"
}

# A stop keeps the faults found before it in its line.
proc stop {message} {
    puts "FAIL cell_roles: [join [concat $::faults [list $message]] {; }]"
    exit 1
}

# INPUTS
foreach {variable what} {CELL_ROLES_DEF DEF CELL_ROLES_NETLIST netlist CELL_ROLES_SPEF SPEF CELL_ROLES_SDC constraints
        CELL_ROLES_SAIF "workload activity" CELL_ROLES_TABLE "table path" CELL_ROLES_HOLD_MAX "hold cell bound"
        CELL_ROLES_MACRO_HOLD_MAX "macro-input hold cell bound"
        CELL_ROLES_LEAKAGE_MAX_UW "leakage bound" CELL_ROLES_SLVT_MAX_PCT "SLVT bound" CELL_ROLES_ACTIVITY_MIN_PCT "activity bound"
        CELL_ROLES_SPARE_AREA_MAX_PCT "spare area bound" CELL_ROLES_SPARE_REACH_UM "spare reach"
        CELL_ROLES_CHANGE_CASE "spare cells of the change case"} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        stop "no $what given ($variable)"
    }
}
foreach variable {CELL_ROLES_DEF CELL_ROLES_NETLIST CELL_ROLES_SPEF CELL_ROLES_SDC CELL_ROLES_SAIF} {
    if {![file isfile $::env($variable)] || [file size $::env($variable)] == 0} {
        stop "no file at $::env($variable)"
    }
}
foreach variable {CELL_ROLES_HOLD_MAX CELL_ROLES_MACRO_HOLD_MAX CELL_ROLES_LEAKAGE_MAX_UW CELL_ROLES_SLVT_MAX_PCT CELL_ROLES_ACTIVITY_MIN_PCT
        CELL_ROLES_SPARE_AREA_MAX_PCT CELL_ROLES_SPARE_REACH_UM} {
    if {![string is double -strict $::env($variable)]} {
        stop "$variable is not a number: $::env($variable)"
    }
}
if {[catch {dict size $::env(CELL_ROLES_CHANGE_CASE)}] || ![dict size $::env(CELL_ROLES_CHANGE_CASE)]} {
    stop "CELL_ROLES_CHANGE_CASE is not a list of kinds and counts: $::env(CELL_ROLES_CHANGE_CASE)"
}
dict for {group count} $::env(CELL_ROLES_CHANGE_CASE) {
    if {$group ni {flop nand2 nor2 ao22 inverter} || ![string is integer -strict $count]} {
        stop "CELL_ROLES_CHANGE_CASE holds $group $count, not a spare kind and a count"
    }
}
set def_file $::env(CELL_ROLES_DEF)
set scope [expr {[info exists ::env(CELL_ROLES_SCOPE)] ? $::env(CELL_ROLES_SCOPE) : "penichel_utc_tb/dut"}]

# DEF COMPONENTS
set handle [open $def_file]
set in_components 0
set declared -1
set def_units ""
set def_master [dict create]
set def_place [dict create]
set def_orient [dict create]
while {[gets $handle line] >= 0} {
    if {!$in_components} {
        regexp {^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> def_units
        if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
            set in_components 1
        }
        continue
    }
    if {[regexp {^END COMPONENTS} $line]} break
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)\s.*;\s*$} $line -> name master]} {
        close $handle
        stop "unparsed component line in $def_file: $line"
    }
    set name [string map {\\ {}} $name]
    dict set def_master $name $master
    if {[regexp {\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $line -> status x y orient]} {
        dict set def_place $name [list $x $y]
        dict set def_orient $name $orient
    }
}
close $handle
if {$def_units eq ""} {
    stop "no distance units in $def_file"
}
if {$declared < 0 || [dict size $def_master] != $declared} {
    stop "read [dict size $def_master] components from $def_file, the DEF declares $declared"
}

# NETLIST AT TT
# The power corner is the typical one. The memory macros have one typical view.
sta::set_thread_count 4
foreach flavor {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavor}_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_TT_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavor}_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_TT_nldm_220123.lib
}
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}
read_verilog $::env(CELL_ROLES_NETLIST)
if {[catch {link_design penichel_utc} message]} {
    stop "the netlist does not link: $message"
}

# The netlist holds every cell of the DEF but the physical-only ones, with the same master.
set netlist_cells [get_cells *]
set mismatches {}
set netlist_names [dict create]
foreach cell $netlist_cells {
    set name [string map {\\ {}} [get_full_name $cell]]
    set master [get_property $cell ref_name]
    dict set netlist_names $name 1
    if {![dict exists $def_master $name]} {
        lappend mismatches "$name only in the netlist"
    } elseif {[dict get $def_master $name] ne $master} {
        lappend mismatches "$name is [dict get $def_master $name] in the DEF and $master in the netlist"
    }
}
dict for {name master} $def_master {
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $master] && ![dict exists $netlist_names $name]} {
        lappend mismatches "$name only in the DEF"
    }
}
if {[llength $mismatches]} {
    fault "cells that differ between DEF and netlist: [llength $mismatches], first [join [lrange $mismatches 0 2] {, }]"
}

# ROLES
# Flops, ties and fill are known by their master. Buffers and inverters that the tree builder,
# the resizer and the flow's own steps add are known by the names that these give them; any other
# combinational cell must carry a name from synthesis, the RTL or the release 1.1 ECO.
set role_order {logic sequential clock hold repair tie spare fill}
set role_title {logic "Logic" sequential "Flops, latches and clock gates" clock "Clock tree" hold "Hold repair"
    repair "Setup and slew repair" tie "Tie" spare "Spare cells" fill "Fill, taps and decaps"}

# Every spare module holds one cell of each kind, named spare_NNN_KIND.
set spare_kinds {flop SDFHx1 nand2_0 NAND2x1 nand2_1 NAND2x1 nand2_2 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1
    ao22 AO22x1 inv1 INVx1 inv2 INVx2 inv4 INVx4 tiehi TIEHIx1 tielo TIELOx1}

# A spare cell is in use when an input other than the flop's clock leaves its module's tie nets, or
# when its output reaches a load or a port. It then takes the role of its function. The tie cells
# stay spares, since their loads are the module's own inputs.
proc pin_net {pin} {
    set net [get_nets -quiet -of_objects $pin]
    expr {$net eq "NULL" ? "" : $net}
}

proc tied_in_module {net index} {
    if {$net eq "" || [llength [get_ports -quiet -of_objects $net]]} { return 0 }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { return 0 }
    regexp "^spare_${index}_tie(hi|lo)\$" [string map {\\ {}} [get_full_name [get_cells -of_objects $driver]]]
}

set used_spares [dict create]
set used_cells {}
foreach cell $netlist_cells {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {![regexp {^spare_([0-9]+)_(.+)$} $name -> index kind] || $kind in {tiehi tielo} || ![dict exists $spare_kinds $kind]
            || ![regexp "^[dict get $spare_kinds $kind]_ASAP7_75t_" [get_property $cell ref_name]]} continue
    set used 0
    foreach pin [get_pins -of_objects $cell] {
        set net [pin_net $pin]
        switch [get_property $pin direction] {
            input {
                if {($kind ne "flop" || [get_property $pin lib_pin_name] ne "CLK") && ![tied_in_module $net $index]} {
                    set used 1
                }
            }
            output {
                if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                        || [llength [get_ports -quiet -of_objects $net]])} {
                    set used 1
                }
            }
        }
    }
    if {$used} {
        dict set used_spares $name $index
        lappend used_cells $cell
    }
}
set used_modules [lsort -unique [dict values $used_spares]]

proc cell_role {name master} {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} { return fill }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master]} { return "" }
    if {[regexp {^spare_[0-9]+_(.+)$} $name -> kind]} {
        if {![dict exists $::spare_kinds $kind] || ![regexp "^[dict get $::spare_kinds $kind]_ASAP7_75t_" $master]} { return "" }
        if {![dict exists $::used_spares $name]} { return spare }
        return [expr {$kind eq "flop" ? "sequential" : "logic"}]
    }
    if {[regexp {^TIE(HI|LO)} $master]} { return tie }
    if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)} $master]} { return sequential }
    set repeater [regexp {^(BUF|HB[0-9])} $master]
    set buffer [regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]
    if {[regexp {^(clkbuf_|clkload)} $name]} {
        return [expr {$buffer ? "clock" : ""}]
    }
    if {[regexp {^hold[0-9]+$} $name]} {
        return [expr {$repeater ? "hold" : ""}]
    }
    if {[regexp {^((rebuffer|split|wire|max_cap|max_length|load_slew|input|output)[0-9]+|scan_in_buffer_[0-9]+|port_buffer_\w+)$} $name]} {
        return [expr {$buffer ? "repair" : ""}]
    }
    if {[regexp {^(_[0-9]+_|remap[0-9]+|eco[0-9]+_.+|u_.+)$} $name]} { return logic }
    return ""
}

set roles [dict create]
foreach role $role_order {
    dict set roles $role 0
}
set details [dict create]
set flavors [dict create L 0 R 0 SL 0]
set unplaced {}
set macros 0
set cell_role_of [dict create]
dict for {name master} $def_master {
    if {$master in $macro_masters} {
        incr macros
        continue
    }
    set role [cell_role $name $master]
    if {$role eq ""} {
        lappend unplaced "$name ($master)"
        continue
    }
    dict incr roles $role
    dict set cell_role_of $name $role
    if {$role ne "fill"} {
        regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor
        dict incr flavors $flavor
    }
    switch -regexp -- "$role $name $master" {
        {^logic remap} { dict incr details rebuilt }
        {^sequential \S+ (SDF|DFF|ASYNC_DFF)} { dict incr details flops }
        {^sequential \S+ (DHL|DLL)} { dict incr details latches }
        {^sequential \S+ ICG} { dict incr details gates }
        {^repair (input|output|scan_in_buffer_|port_buffer_)} { dict incr details ports }
        {^repair } { dict incr details rebuffers }
    }
}
set standard_cells [expr {[dict size $def_master] - $macros}]
set counted [tcl::mathop::+ {*}[dict values $roles]]
if {[llength $unplaced]} {
    fault "cells that fit no role: [llength $unplaced], first [join [lrange $unplaced 0 4] {, }]"
}
if {$counted + [llength $unplaced] != $standard_cells} {
    fault "role counts add up to $counted of $standard_cells standard cells"
}

# SPARE MODULES
# Cell sizes and pin shapes come from the kit's LEF views. A module is complete when it holds every
# kind and none of its cells is in use, and a register's reach is the Manhattan distance between
# its centre and the centre of the nearest complete module.
set cell_size [dict create]
set pin_box [dict create]
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] {
    set handle [open $lef]
    set macro ""
    set pin ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
            set pin ""
        }
        if {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
            dict set cell_size $macro [list $width $height]
        }
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
        if {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        }
        if {$pin ne "" && [regexp {^\s*RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;} $line -> x0 y0 x1 y1]} {
            if {[dict exists $pin_box $macro $pin]} {
                lassign [dict get $pin_box $macro $pin] left bottom right top
                dict set pin_box $macro $pin [list [expr {min($left, $x0)}] [expr {min($bottom, $y0)}] \
                    [expr {max($right, $x1)}] [expr {max($top, $y1)}]]
            } else {
                dict set pin_box $macro $pin [list $x0 $y0 $x1 $y1]
            }
        }
    }
    close $handle
}
proc cell_centre {name} {
    set master [dict get $::def_master $name]
    if {![dict exists $::cell_size $master] || ![dict exists $::def_place $name]} {
        stop "no size or place for $name ($master)"
    }
    lassign [dict get $::cell_size $master] width height
    lassign [dict get $::def_place $name] x y
    list [expr {$x / double($::def_units) + $width / 2.0}] [expr {$y / double($::def_units) + $height / 2.0}]
}

# The centre of a pin's shapes, in the cell's row orientation.
proc pin_centre {name pin} {
    set master [dict get $::def_master $name]
    if {![dict exists $::pin_box $master $pin] || ![dict exists $::def_place $name]} {
        stop "no shape or place for $name/$pin ($master)"
    }
    lassign [dict get $::cell_size $master] width height
    lassign [dict get $::pin_box $master $pin] left bottom right top
    set pin_x [expr {($left + $right) / 2.0}]
    set pin_y [expr {($bottom + $top) / 2.0}]
    switch [dict get $::def_orient $name] {
        N { }
        S { set pin_x [expr {$width - $pin_x}]; set pin_y [expr {$height - $pin_y}] }
        FN { set pin_x [expr {$width - $pin_x}] }
        FS { set pin_y [expr {$height - $pin_y}] }
        default { stop "$name has the orientation [dict get $::def_orient $name], not that of a row" }
    }
    lassign [dict get $::def_place $name] x y
    list [expr {$x / double($::def_units) + $pin_x}] [expr {$y / double($::def_units) + $pin_y}]
}

set standard_area 0.0
set spare_area 0.0
set spare_by_kind [dict create]
set modules [dict create]
set registers {}
dict for {name master} $def_master {
    if {$master in $macro_masters || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    if {![dict exists $cell_size $master]} {
        stop "no LEF size for $master"
    }
    lassign [dict get $cell_size $master] width height
    set area [expr {$width * $height}]
    set standard_area [expr {$standard_area + $area}]
    set role [expr {[dict exists $cell_role_of $name] ? [dict get $cell_role_of $name] : ""}]
    if {$role eq "spare"} {
        regexp {^spare_([0-9]+)_(.+)$} $name -> index kind
        set spare_area [expr {$spare_area + $area}]
        dict set spare_by_kind $kind [list [expr {[dict exists $spare_by_kind $kind] ? [lindex [dict get $spare_by_kind $kind] 0] + 1 : 1}] \
            [expr {[dict exists $spare_by_kind $kind] ? [lindex [dict get $spare_by_kind $kind] 1] + $area : $area}]]
        dict set modules $index $kind $name
    } elseif {$role eq "sequential"} {
        lappend registers $name
    }
    if {[dict exists $used_spares $name]} {
        regexp {^spare_([0-9]+)_(.+)$} $name -> index kind
        dict set modules $index $kind $name
    }
}
set complete {}
set incomplete {}
dict for {index kinds} $modules {
    if {[dict size $kinds] != [dict size $spare_kinds]} {
        lappend incomplete "spare_$index ([dict size $kinds] of [dict size $spare_kinds] kinds)"
        continue
    }
    if {$index in $used_modules} continue
    set xs {}
    set ys {}
    dict for {kind name} $kinds {
        lassign [cell_centre $name] x y
        lappend xs $x
        lappend ys $y
    }
    lappend complete [list $index [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}
if {[llength $incomplete]} {
    fault "incomplete spare modules: [llength $incomplete], first [join [lrange $incomplete 0 2] {, }]"
}
set spare_area_pct [expr {100.0 * $spare_area / $standard_area}]
set reach 0.0
set reach_register ""
set reach_module ""
if {![llength $complete]} {
    fault "no complete spare module"
    set reach inf
} else {
    set distances {}
    set thin 0
    foreach register $registers {
        lassign [cell_centre $register] x y
        set nearest inf
        set within 0
        foreach module $complete {
            lassign $module index module_x module_y
            set distance [expr {abs($module_x - $x) + abs($module_y - $y)}]
            if {$distance <= $::env(CELL_ROLES_SPARE_REACH_UM)} {
                incr within
            }
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_module $index
            }
        }
        lappend distances $nearest
        if {$within < 2} {
            incr thin
        }
        if {$nearest > $reach} {
            set reach $nearest
            set reach_register $register
            set reach_module $nearest_module
        }
    }
}
puts [format "cell_roles: %d spare modules, %d complete, %.1f um2 of spares in %.1f um2 of standard cells; farthest register %.1f um from a complete module (%s, module %s)" \
    [dict size $modules] [llength $complete] $spare_area $standard_area $reach $reach_register $reach_module]
if {[dict size $used_spares]} {
    puts "cell_roles: spare cells used by the change: [dict size $used_spares] in modules [join $used_modules {, }]"
}
if {[llength $complete]} {
    set distances [lsort -real $distances]
    set median_distance [lindex $distances [expr {[llength $distances] / 2}]]
    set tenth_distance [lindex $distances [expr {int(0.9 * [llength $distances])}]]
    puts [format "cell_roles: register to nearest complete module, median %.1f um, 90%% within %.1f um; %d registers with fewer than two modules within the reach" \
        $median_distance $tenth_distance $thin]
}

# REACH FROM THE PHY REGISTERS AND THE REGISTER FILE
# A fix beside the output stage starts or ends at the D pin of a PHY port register, which is found
# from its port through buffers and inverters. A fix of the configuration starts at an output of
# the register file, the registers behind its cfg outputs (CTRL, ONU_ID, EQD, QEN, PLOAM ready,
# QMAP and the profiles). Each pin is measured to the centre of the nearest complete module.
set phy_points {}
set untraced_ports {}
foreach port [get_ports -quiet phy_*] {
    set port_name [get_full_name $port]
    if {![regexp {^phy_(data\[[0-9]+\]|valid|burst_en)$} $port_name]} continue
    set net [get_nets -quiet $port_name]
    set register ""
    while {$net ne ""} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[regexp {^(SDF|DFF)} $master]} {
            set register $cell
            break
        }
        if {![regexp {^(BUF|HB[0-9]|INV)} $master]} break
        set net [pin_net [get_pins -of_objects $cell -filter "direction == input"]]
    }
    if {$register eq ""} {
        lappend untraced_ports $port_name
        continue
    }
    lappend phy_points [list [string map {\\ {}} [get_full_name $register]] D]
}
if {[llength $untraced_ports]} {
    fault "PHY ports without a register behind them: [llength $untraced_ports], first [join [lrange $untraced_ports 0 2] {, }]"
}

set regfile_points {}
set ctrl_points {}
foreach cell $netlist_cells {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {![regexp {^u_regs\.u_registers\.(cfg_|g_qmap\[[0-9]+\]\.map_q|g_profile\[[0-9]+\]\.(info|puncture|preamble)_q)} $name]
            || ![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        lappend regfile_points [list $name [get_property $pin lib_pin_name]]
        if {[regexp {^u_regs\.u_registers\.cfg_(engine_en|encoder_en|tx_disable)\$} $name]} {
            lappend ctrl_points [list $name [get_property $pin lib_pin_name]]
        }
    }
}
foreach {population points expected} [list "PHY register inputs" $phy_points 66 "CTRL register outputs" $ctrl_points 3] {
    if {[llength $points] != $expected} {
        fault "[llength $points] $population found, $expected expected"
    }
}
if {![llength $regfile_points]} {
    fault "no register-file output found"
}

# Free cells of the complete modules by the kinds that a fix asks for.
proc kind_group {kind} {
    switch -regexp -- $kind {
        {^flop$} { return flop }
        {^nand2_} { return nand2 }
        {^nor2_} { return nor2 }
        {^ao22$} { return ao22 }
        {^inv} { return inverter }
    }
    return ""
}
set module_cells [dict create]
foreach module $complete {
    set index [lindex $module 0]
    dict for {kind name} [dict get $modules $index] {
        set group [kind_group $kind]
        if {$group eq ""} continue
        set count [expr {[dict exists $module_cells $index $group] ? [dict get $module_cells $index $group] : 0}]
        dict set module_cells $index $group [expr {$count + 1}]
    }
}

# Nearest complete module of each pin, and the free cells within the reach.
proc pin_reach {points} {
    set result {}
    foreach point $points {
        lassign $point name pin
        lassign [pin_centre $name $pin] x y
        set nearest inf
        set cells [dict create]
        foreach module $::complete {
            lassign $module index module_x module_y
            set distance [expr {abs($module_x - $x) + abs($module_y - $y)}]
            set nearest [expr {min($nearest, $distance)}]
            if {$distance <= $::env(CELL_ROLES_SPARE_REACH_UM)} {
                dict for {group count} [dict get $::module_cells $index] {
                    dict incr cells $group $count
                }
            }
        }
        lappend result [list $name/$pin $nearest $cells]
    }
    return $result
}

set population_reach [dict create]
foreach {key points} [list phy $phy_points regfile $regfile_points ctrl $ctrl_points] {
    set reached [lsort -real -index 1 [pin_reach $points]]
    if {![llength $reached]} {
        dict set population_reach $key [list inf inf none {}]
        continue
    }
    dict set population_reach $key [list [lindex $reached end 1] [lindex $reached [expr {[llength $reached] / 2}] 1] \
        [lindex $reached end 0] $reached]
}
foreach {key title} {phy "PHY register input" regfile "register-file output" ctrl "CTRL register output"} {
    lassign [dict get $population_reach $key] farthest median farthest_pin
    puts [format "cell_roles: %s to nearest complete module, farthest %.1f um (%s), median %.1f um" $title $farthest $farthest_pin $median]
}

# Release 1.4's change as the test case: every PHY register input and CTRL bit must see the cells
# that the change took, kind by kind, in complete modules within the reach.
set change_case $::env(CELL_ROLES_CHANGE_CASE)
set change_points [concat [lindex [dict get $population_reach phy] 3] [lindex [dict get $population_reach ctrl] 3]]
set fewest [dict create]
set short {}
dict for {group need} $change_case {
    dict set fewest $group [list inf ""]
}
foreach point $change_points {
    lassign $point pin nearest cells
    set missing {}
    dict for {group need} $change_case {
        set have [expr {[dict exists $cells $group] ? [dict get $cells $group] : 0}]
        if {$have < [lindex [dict get $fewest $group] 0]} {
            dict set fewest $group [list $have $pin]
        }
        if {$have < $need} {
            lappend missing "$group $have of $need"
        }
    }
    if {[llength $missing]} {
        lappend short "$pin ([join $missing {, }])"
    }
}
puts "cell_roles: fewest free spare cells within the reach of a PHY register input or CTRL bit, by kind: [join [lmap {group pair} $fewest {format {%s %s (%s)} $group {*}$pair}] {; }]"
if {[llength $short]} {
    fault "PHY register inputs and CTRL bits without release 1.4's change within the reach: [llength $short] of [llength $change_points], first [join [lrange $short 0 1] {; }]"
}

# SPARE CONNECTIONS
# Every input of a free spare but the flop's clock is driven by a tie cell of its own module, every
# tie net reaches only spare inputs of that module, and no free spare output reaches a load or a
# port.
set spare_inputs 0
set spare_outputs 0
set untied {}
set connected {}
set spare_flops {}
foreach cell $netlist_cells {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {![regexp {^spare_([0-9]+)_(.+)$} $name -> index kind] || ![dict exists $cell_role_of $name]
            || [dict get $cell_role_of $name] ne "spare"} continue
    if {$kind eq "flop"} {
        lappend spare_flops $cell
    }
    foreach pin [get_pins -of_objects $cell] {
        set port [get_property $pin lib_pin_name]
        set net [get_nets -quiet -of_objects $pin]
        if {[get_property $pin direction] eq "input"} {
            if {$kind eq "flop" && $port eq "CLK"} continue
            incr spare_inputs
            set driver [expr {$net eq "" ? "" : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
            set driver_name [expr {[llength $driver] == 1 ? [string map {\\ {}} [get_full_name [get_cells -of_objects $driver]]] : ""}]
            if {![regexp "^spare_${index}_tie(hi|lo)\$" $driver_name] || [llength [get_ports -quiet -of_objects $net]]} {
                lappend untied $name/$port
            }
        } elseif {[get_property $pin direction] eq "output"} {
            incr spare_outputs
            if {$net eq ""} continue
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            if {$kind in {tiehi tielo}} {
                foreach load $loads {
                    if {![string match spare_${index}_* [string map {\\ {}} [get_full_name [get_cells -of_objects $load]]]]} {
                        lappend connected "$name/$port to [get_full_name $load]"
                    }
                }
                if {[llength [get_ports -quiet -of_objects $net]]} {
                    lappend connected "$name/$port to a port"
                }
            } elseif {[llength $loads] || [llength [get_ports -quiet -of_objects $net]]} {
                lappend connected $name/$port
            }
        }
    }
}
if {[llength $untied]} {
    fault "spare inputs not tied within their module: [llength $untied], first [join [lrange $untied 0 2] {, }]"
}
if {[llength $connected]} {
    fault "spare outputs that reach a load or a port: [llength $connected], first [join [lrange $connected 0 2] {, }]"
}

# A spare in use has every pin on a net with one driver, and its output reaches a load or a port,
# so that a free spare joined to a net of the design is never taken for a used one.
set loose {}
foreach cell $used_cells {
    set name [string map {\\ {}} [get_full_name $cell]]
    foreach pin [get_pins -of_objects $cell] {
        set port [get_property $pin lib_pin_name]
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        set net [pin_net $pin]
        if {$net eq ""} {
            lappend loose "$name/$port open"
            continue
        }
        set drivers [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == output"]]
            + [llength [get_ports -quiet -of_objects $net -filter "direction == input"]]}]
        if {$drivers != 1} {
            lappend loose "$name/$port on [get_full_name $net] with $drivers drivers"
        } elseif {$direction eq "output" && ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                && ![llength [get_ports -quiet -of_objects $net]]} {
            lappend loose "$name/$port without a load"
        }
    }
}
if {[llength $loose]} {
    fault "used spare pins not on a net of one driver, or outputs without a load: [llength $loose], first [join [lrange $loose 0 2] {, }]"
}

read_spef $::env(CELL_ROLES_SPEF)
read_sdc $::env(CELL_ROLES_SDC)
set_propagated_clock [all_clocks]

set unclocked {}
foreach cell $spare_flops {
    set clocks [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] clocks]
    if {[lmap clock $clocks {get_name $clock}] ne "core_clk"} {
        lappend unclocked [get_full_name $cell]
    }
}
if {[llength $unclocked]} {
    fault "spare flops not clocked by core_clk alone: [llength $unclocked], first [join [lrange $unclocked 0 2] {, }]"
}

# A spare flop on a gated leaf can't take a register bit that its gate does not enable, so every
# spare flop's clock net, traced back through buffers and inverters, reaches the core_clk port
# without passing a clock gate.
proc clock_start {net} {
    while {$net ne ""} {
        set port [get_ports -quiet -of_objects $net -filter "direction == input"]
        if {[llength $port]} {
            return [expr {[get_full_name $port] eq "core_clk" ? "" : "the port [get_full_name $port]"}]
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return "[llength $driver] drivers"
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            return "the clock gate [get_full_name $cell]"
        }
        if {![regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]} {
            return "the cell [get_full_name $cell] ($master)"
        }
        set net [pin_net [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return "an open input"
}

set gated_spares {}
set all_spare_flops 0
foreach cell $netlist_cells {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {![regexp {^spare_[0-9]+_flop$} $name]} continue
    incr all_spare_flops
    set net [pin_net [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
    set start [clock_start $net]
    if {$start ne ""} {
        lappend gated_spares "$name on [expr {$net eq "" ? "no net" : [get_full_name $net]}] behind $start"
    }
}
if {[llength $gated_spares]} {
    fault "spare flops on a gated or other leaf, not on an ungated core_clk leaf: [llength $gated_spares], first [join [lrange $gated_spares 0 1] {; }]"
}

# Nets without extracted parasitics, ties and unconnected ports among them, stay under 1%. The
# open outputs of spare cells have no net and are not counted.
with_output_to_variable parasitics { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $parasitics -> unannotated]} {
    stop "no parasitic annotation summary"
}
set spare_open 0
set listed 0
foreach line [split $parasitics \n] {
    if {![regexp {^\s+(\S+)/[^/\s]+\s*$} $line -> instance]} continue
    incr listed
    if {[regexp {^spare_[0-9]+_} $instance] && ![dict exists $used_spares $instance]} {
        incr spare_open
    }
}
if {$listed != $unannotated} {
    stop "read $listed unannotated drivers, the report counts $unannotated"
}
set unextracted [expr {$unannotated - $spare_open}]
puts "cell_roles: $unannotated drivers without parasitics, $spare_open of them open spare outputs"
set nets [llength [get_nets *]]
if {$unextracted > 0.01 * $nets} {
    fault "$unextracted of $nets nets have no parasitics from the SPEF"
}

# HOLD REPAIR BY ENDPOINT CLASS
# Each hold cell's output is traced forward through buffers and logic to the timing endpoints it
# feeds, and its input backward to the starts of its fan-in. An endpoint on a macro input is a
# macro input; an SI pin or a lockup latch's D is a scan hop. Other endpoints, register inputs and
# output ports alike, are port inputs when an input port starts the fan-in, and register to
# register otherwise. Mode pins held by case analysis start no path. A cell whose chain feeds
# several classes takes the first of macro inputs, scan hops, port inputs, register to register.
proc cell_kind {cell} {
    set master [get_property $cell ref_name]
    if {$master in $::macro_masters} { return macro }
    if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)} $master]} { return sequential }
    if {[regexp {^TIE} $master]} { return tie }
    return logic
}

proc net_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    expr {$net eq "NULL" ? "" : $net}
}

proc endpoints {net} {
    if {[info exists ::endpoints_of($net)]} { return $::endpoints_of($net) }
    set ::endpoints_of($net) {}
    set found {}
    if {[llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend found other
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        switch [cell_kind $cell] {
            macro { lappend found macro }
            sequential {
                set port [get_property $pin lib_pin_name]
                set master [get_property $cell ref_name]
                if {$port eq "SI" || ($port eq "D" && [string match DLL* $master] && [string match scan_lockup_* [get_name $cell]])} {
                    lappend found scan
                } else {
                    lappend found other
                }
            }
            logic {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    set next [net_of $output]
                    if {$next ne ""} {
                        lappend found {*}[endpoints $next]
                    }
                }
            }
        }
    }
    set ::endpoints_of($net) [lsort -unique $found]
}

proc starts {net} {
    if {[info exists ::starts_of($net)]} { return $::starts_of($net) }
    set ::starts_of($net) {}
    set found {}
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
        if {[sta::pin_case_logic_value [sta::get_port_pin $port]] eq "X"} {
            lappend found port
        }
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $pin]
        switch [cell_kind $cell] {
            macro - sequential { lappend found register }
            logic {
                foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                    set previous [net_of $input]
                    if {$previous ne ""} {
                        lappend found {*}[starts $previous]
                    }
                }
            }
        }
    }
    set ::starts_of($net) [lsort -unique $found]
}

set hold_classes [dict create macro 0 scan 0 port 0 register 0]
set several 0
set untraced {}
foreach cell $netlist_cells {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {![dict exists $cell_role_of $name] || [dict get $cell_role_of $name] ne "hold"} continue
    set output [net_of [get_pins -of_objects $cell -filter "direction == output"]]
    set input [net_of [get_pins -of_objects $cell -filter "direction == input"]]
    if {$output eq "" || $input eq ""} {
        lappend untraced $name
        continue
    }
    set ends [endpoints $output]
    set classes {}
    if {"macro" in $ends} { lappend classes macro }
    if {"scan" in $ends} { lappend classes scan }
    if {"other" in $ends} {
        set from [starts $input]
        if {"port" in $from} { lappend classes port }
        if {"register" in $from || ![llength $from]} { lappend classes register }
    }
    if {![llength $classes]} {
        lappend untraced $name
        continue
    }
    dict incr hold_classes [lindex $classes 0]
    if {[llength $classes] > 1} {
        incr several
    }
}
if {[llength $untraced]} {
    fault "hold cells that reach no endpoint: [llength $untraced], first [join [lrange $untraced 0 4] {, }]"
}
if {[tcl::mathop::+ {*}[dict values $hold_classes]] + [llength $untraced] != [dict get $roles hold]} {
    fault "hold classes count [tcl::mathop::+ {*}[dict values $hold_classes]] of [dict get $roles hold] hold cells"
}

# WORKLOAD ACTIVITY
# The workload's run on the RTL gives the toggles of every register, clock gate output, macro
# output and port. Registers keep their RTL names in the netlist, so each flop's output takes its
# register's activity (inverted duty for QN), and the rest is propagated through the logic.
set handle [open $::env(CELL_ROLES_SAIF)]
set stack {}
set timescale ""
set duration ""
set scope_path [split $scope /]
set scope_depth [llength $scope_path]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+.*\(TC\s+(\d+)\)} $line -> net high_low one toggles]} {
        set path [lmap level $stack { if {$level eq ""} continue; set level }]
        if {[lrange $path 0 $scope_depth-1] eq $scope_path} {
            set saif([join [concat [lrange $path $scope_depth end] [list [string map {\\ {}} $net]]] .]) [list $high_low $one $toggles]
        }
    } elseif {[regexp {^\s*\(INSTANCE\s+(\S+)\s*$} $line -> instance]} {
        lappend stack [string map {\\ {}} $instance]
    } elseif {[regexp {^\s*\((NET|SAIFILE)\s*$} $line]} {
        lappend stack ""
    } elseif {[regexp {^\s*\)\s*$} $line]} {
        set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^\s*\(TIMESCALE\s+([0-9.]+)\s*(fs|ps|ns|us|ms|s)\s*\)\s*$} $line -> value unit]} {
        set timescale [expr {$value * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6 ms 1e-3 s 1.0} $unit]}]
    } elseif {[regexp {^\s*\(DURATION\s+([0-9.]+)\s*\)\s*$} $line -> duration]} {
    } elseif {[regexp {^\s*(//.*|\((SAIFVERSION|DIRECTION|PROGRAM_NAME|VERSION|DATE|VENDOR|DIVIDER)\s.*\))?\s*$} $line]} {
    } else {
        close $handle
        stop "unparsed line in $::env(CELL_ROLES_SAIF): $line"
    }
}
close $handle
if {$timescale eq "" || $duration eq "" || $duration <= 0} {
    stop "no timescale or duration in $::env(CELL_ROLES_SAIF)"
}
if {![array exists saif]} {
    stop "no signal under $scope in $::env(CELL_ROLES_SAIF)"
}
set seconds [expr {$duration * $timescale}]
set unit [sta::time_ui_sta 1.0]

# The timer starts its activity propagation at ports and register outputs only, and never at a
# macro output, so each macro output leaves its net and the net's loads take its activity.
proc annotate {pin key invert} {
    if {![info exists ::saif($key)]} { return 0 }
    lassign $::saif($key) high_low one toggles
    set duty [expr {double($invert ? $high_low : $one) / ($high_low + $one)}]
    set density [expr {$toggles / $::seconds * $::unit}]
    if {[get_property $pin direction] eq "input"} {
        set_power_activity -input_ports $pin -density $density -duty $duty
    } elseif {[cell_kind [get_cells -of_objects $pin]] eq "macro"} {
        set net [net_of $pin]
        if {$net ne ""} {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            disconnect_pin $net $pin
            foreach load $loads {
                set_power_activity -pins $load -density $density -duty $duty
            }
        }
    } else {
        set_power_activity -pins $pin -density $density -duty $duty
    }
    return 1
}

set sources 0
set annotated 0
set missing {}
foreach port [get_ports -quiet * -filter "direction == input"] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    incr sources
    if {[annotate $port [get_full_name $port] 0]} {
        incr annotated
    } else {
        lappend missing [get_full_name $port]
    }
}
# A spare flop takes its tied D at every edge, so QN stays high.
foreach cell $spare_flops {
    set_power_activity -pins [get_pins -of_objects $cell -filter "lib_pin_name == QN"] -density 0 -duty 1
}
foreach cell $netlist_cells {
    set kind [cell_kind $cell]
    if {$kind ni {sequential macro} || $cell in $spare_flops} continue
    set name [string map {\\ {}} [get_full_name $cell]]
    regsub {\$.*$} $name {} register
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set port [get_property $pin lib_pin_name]
        incr sources
        if {$kind eq "macro" || [string match ICG* [get_property $cell ref_name]]} {
            set found [annotate $pin $name.[string map {\\ {}} $port] 0]
        } else {
            set found [annotate $pin $register [expr {$port eq "QN"}]]
        }
        if {$found} {
            incr annotated
        } else {
            lappend missing $name/$port
        }
    }
}

# Tie outputs carry no function in the libraries, so they are held at their level here.
set tie_pins 0
foreach cell $netlist_cells {
    set master [get_property $cell ref_name]
    if {![regexp {^TIE(HI|LO)} $master -> level]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set_power_activity -pins $pin -density 0 -duty [expr {$level eq "HI" ? 1 : 0}]
        incr tie_pins
    }
}

set source_pct [expr {$sources ? 100.0 * $annotated / $sources : 0.0}]
puts "cell_roles: activity for $annotated of $sources registers, clock gates, macro outputs and input ports"
if {[llength $missing]} {
    puts "cell_roles: no activity in the workload for [llength $missing], first [join [lrange $missing 0 4] {, }]"
}
if {$source_pct < $::env(CELL_ROLES_ACTIVITY_MIN_PCT)} {
    fault [format "workload activity for only %.1f%% of the registers and ports, at least %s%% wanted" \
        $source_pct $::env(CELL_ROLES_ACTIVITY_MIN_PCT)]
}

# POWER
set power [sta::design_power [sta::cmd_scene]]
report_power
if {[llength $power] != 24} {
    stop "power came back as [llength $power] figures, not 24"
}
foreach value $power {
    if {![string is double -strict $value]} {
        stop "power figure $value is not a number"
    }
}
lassign [lrange $power 4 7] sequential_internal sequential_switching sequential_leakage
lassign [lrange $power 8 11] logic_internal logic_switching logic_leakage
lassign [lrange $power 12 15] clock_internal clock_switching clock_leakage
lassign [lrange $power 16 19] macro_internal macro_switching macro_leakage
set internal_mw [expr {1e3 * ($sequential_internal + $logic_internal + $clock_internal)}]
set switching_mw [expr {1e3 * ($sequential_switching + $logic_switching + $clock_switching)}]
set leakage_uw [expr {1e6 * ($sequential_leakage + $logic_leakage + $clock_leakage)}]
if {$leakage_uw <= 0 || $switching_mw <= 0} {
    stop "no standard-cell power computed"
}

set spare_power {0.0 0.0 0.0}
foreach cell $netlist_cells {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {![dict exists $cell_role_of $name] || [dict get $cell_role_of $name] ne "spare"} continue
    set spare_power [lmap total $spare_power value [lrange [sta::instance_power $cell [sta::cmd_scene]] 0 2] {expr {$total + $value}}]
}
lassign $spare_power spare_internal spare_switching spare_leakage

# Pins by where their activity came from: the workload file, propagation from it, the clocks,
# constants, or the default input activity.
set origins [dict create]
set pins 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "internal" || [cell_kind [get_cells -of_objects $pin]] eq "macro"} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ni {user propagated clock constant} && [dict get $origins $origin] <= 3} {
        puts "cell_roles: activity $origin at [get_full_name $pin]"
    }
}
set from_file [expr {([dict exists $origins user] ? [dict get $origins user] : 0) - $tie_pins}]
set derived 0
foreach origin {user propagated clock constant} {
    if {[dict exists $origins $origin]} {
        incr derived [dict get $origins $origin]
    }
}
puts "cell_roles: pin activity by origin: $origins"
set derived_pct [expr {$pins ? 100.0 * $derived / $pins : 0.0}]
if {$derived_pct < $::env(CELL_ROLES_ACTIVITY_MIN_PCT)} {
    fault [format "only %.1f%% of the pins have activity from the workload, the clocks or constants, at least %s%% wanted" \
        $derived_pct $::env(CELL_ROLES_ACTIVITY_MIN_PCT)]
}

# TABLE
set lines {}
lappend lines "Cell roles of [file tail $def_file] ([file dirname [file normalize $def_file]])"
lappend lines ""
lappend lines [format "%-44s %8s %7s" Role Cells Share]
proc row {label count {total ""}} {
    if {$total eq ""} {
        return [format "%-44s %8d" $label $count]
    }
    format "%-44s %8d %6.2f%%" $label $count [expr {$total ? 100.0 * $count / $total : 0.0}]
}
proc detail {key} {
    expr {[dict exists $::details $key] ? [dict get $::details $key] : 0}
}
foreach role $role_order {
    lappend lines [row [dict get $role_title $role] [dict get $roles $role] $standard_cells]
    switch $role {
        logic {
            lappend lines [row "  rebuilt by setup repair (remap)" [detail rebuilt]]
        }
        sequential {
            lappend lines [row "  flops" [detail flops]]
            lappend lines [row "  latches" [detail latches]]
            lappend lines [row "  clock gates" [detail gates]]
        }
        hold {
            foreach class {macro scan port register} title {"macro inputs" "scan hops" "port inputs" "register to register"} {
                lappend lines [row "  $title" [dict get $hold_classes $class]]
            }
            lappend lines [row "  (chains feeding several classes)" $several]
        }
        repair {
            lappend lines [row "  rebuffer, split, wire and slew buffers" [detail rebuffers]]
            lappend lines [row "  port buffers" [detail ports]]
        }
    }
}
if {[llength $unplaced]} {
    lappend lines [row "No role" [llength $unplaced] $standard_cells]
}
lappend lines [row "Standard cells" $standard_cells]
lappend lines [row "Macros (left out)" $macros]
lappend lines ""
set logic_cells [expr {[dict get $flavors L] + [dict get $flavors R] + [dict get $flavors SL]}]
set slvt_pct [expr {$logic_cells ? 100.0 * [dict get $flavors SL] / $logic_cells : 0.0}]
lappend lines [format "%-44s %8s %7s" "Threshold voltage (without fill)" Cells Share]
foreach flavor {L R SL} title {LVT RVT SLVT} {
    lappend lines [row $title [dict get $flavors $flavor] $logic_cells]
}
lappend lines ""
lappend lines "Standard-cell power at TT, functional mode, workload activity"
lappend lines [format "  %-42s %10.3f mW" "internal" $internal_mw]
lappend lines [format "  %-42s %10.3f mW" "switching" $switching_mw]
lappend lines [format "  %-42s %10.2f uW" "leakage" $leakage_uw]
lappend lines [format "  %-42s %10.3f mW" "total" [expr {$internal_mw + $switching_mw + $leakage_uw / 1e3}]]
lappend lines [format "  %-42s %10.3f mW (left out)" "macros" [expr {1e3 * ($macro_internal + $macro_switching + $macro_leakage)}]]
lappend lines [format "  %-42s %10.2f uW" "leakage of the spare cells" [expr {1e6 * $spare_leakage}]]
lappend lines [format "  %-42s %10.3f mW" "internal and switching of the spare cells" [expr {1e3 * ($spare_internal + $spare_switching)}]]
lappend lines [format "  activity from the workload: %d of %d sources (%.1f%%), %.0f ns run" \
    $annotated $sources $source_pct [expr {$seconds * 1e9}]]
lappend lines [format "  pins annotated from the file %d of %d (%.1f%%), from it or clocks and constants %.1f%%" \
    $from_file $pins [expr {100.0 * $from_file / $pins}] $derived_pct]
lappend lines ""
lappend lines [format "%-44s %8s %10s" "Spare cells by kind" Cells "Area um2"]
foreach kind [dict keys $spare_kinds] {
    lassign [expr {[dict exists $spare_by_kind $kind] ? [dict get $spare_by_kind $kind] : {0 0.0}}] count area
    lappend lines [format "%-44s %8d %10.2f" "  $kind ([dict get $spare_kinds $kind])" $count $area]
}
lappend lines [format "%-44s %8d" "Spare modules, complete" [llength $complete]]
lappend lines [format "%-44s %8d" "Spare modules, incomplete" [llength $incomplete]]
if {[dict size $used_spares]} {
    lappend lines [format "%-44s %8d" "Spare modules, in use" [llength $used_modules]]
    lappend lines [format "%-44s %8d in modules %s" "Spare cells used by the change" [dict size $used_spares] [join $used_modules {, }]]
}
lappend lines [format "%-44s %8.1f um2 of %.1f um2 (%.2f%%)" "Spare area, of the standard-cell area" $spare_area $standard_area $spare_area_pct]
lappend lines [format "%-44s %8.1f um (%s, module %s)" "Farthest register from a complete module" $reach $reach_register $reach_module]
if {[llength $complete]} {
    lappend lines [format "%-44s %8.1f um, 90%% within %.1f um" "Register to nearest module, median" $median_distance $tenth_distance]
    lappend lines [format "%-44s %8d" "Registers with under two modules in reach" $thin]
}
lappend lines [format "%-44s %8d of %d" "Spare inputs tied within their module" [expr {$spare_inputs - [llength $untied]}] $spare_inputs]
lappend lines [format "%-44s %8d of %d" "Spare outputs without a load" [expr {$spare_outputs - [llength $connected]}] $spare_outputs]
lappend lines [format "%-44s %8d of %d" "Spare flops clocked by core_clk" [expr {[llength $spare_flops] - [llength $unclocked]}] [llength $spare_flops]]
lappend lines [format "%-44s %8d of %d" "Spare flops on ungated core_clk leaves" [expr {$all_spare_flops - [llength $gated_spares]}] $all_spare_flops]
lappend lines ""
lappend lines [format "%-44s %8s %8s %8s  %s" "Reach from pins to a complete module" Pins Farthest Median "Farthest pin"]
foreach {key title points} [list phy "PHY register inputs (D)" $phy_points regfile "Register-file outputs" $regfile_points \
        ctrl "CTRL register outputs" $ctrl_points] {
    lassign [dict get $population_reach $key] farthest median farthest_pin
    lappend lines [format "%-44s %8d %8.1f %8.1f  %s" "  $title" [llength $points] $farthest $median $farthest_pin]
}
lappend lines ""
lappend lines [format "%-44s %8s %8s" "Release 1.4's change within the reach" Needed Fewest]
dict for {group need} $change_case {
    lassign [dict get $fewest $group] have pin
    lappend lines [format "%-44s %8d %8s  %s" "  $group" $need $have $pin]
}
lappend lines [format "%-44s %8d of %d" "PHY inputs and CTRL bits short of it" [llength $short] [llength $change_points]]
lappend lines ""

# JUDGEMENT
set hold_cells [dict get $roles hold]
set checks [list \
    "hold repair cells" $hold_cells $::env(CELL_ROLES_HOLD_MAX) %d \
    "hold repair cells at macro inputs" [dict get $hold_classes macro] $::env(CELL_ROLES_MACRO_HOLD_MAX) %d \
    "standard-cell leakage (uW)" $leakage_uw $::env(CELL_ROLES_LEAKAGE_MAX_UW) %.2f \
    "SLVT share (%)" $slvt_pct $::env(CELL_ROLES_SLVT_MAX_PCT) %.2f \
    "spare area (% of standard cells)" $spare_area_pct $::env(CELL_ROLES_SPARE_AREA_MAX_PCT) %.2f \
    "farthest register from a spare module (um)" $reach $::env(CELL_ROLES_SPARE_REACH_UM) %.1f \
    "farthest PHY input from a spare module (um)" [lindex [dict get $population_reach phy] 0] $::env(CELL_ROLES_SPARE_REACH_UM) %.1f \
    "farthest register-file output from a spare module (um)" [lindex [dict get $population_reach regfile] 0] $::env(CELL_ROLES_SPARE_REACH_UM) %.1f]
lappend lines [format "%-44s %10s %10s" Check Value Bound]
foreach {label value bound form} $checks {
    set verdict [expr {$value > $bound ? "over" : "within"}]
    lappend lines [format "%-44s %10s %10s  %s" $label [format $form $value] $bound $verdict]
    if {$value > $bound} {
        fault "$label [format $form $value] over the bound $bound"
    }
}

set handle [open $::env(CELL_ROLES_TABLE) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

set summary [format "%d standard cells, %d hold repair, leakage %.2f uW, switching %.3f mW, SLVT %.2f%%, %d spare modules (%.2f%% of the area), farthest register %.1f um, PHY register input %.1f um, register-file output %.1f um" \
    $standard_cells $hold_cells $leakage_uw $switching_mw $slvt_pct [llength $complete] $spare_area_pct $reach \
    [lindex [dict get $population_reach phy] 0] [lindex [dict get $population_reach regfile] 0]]
if {[dict size $used_spares]} {
    append summary ", spare cells used by the change: [dict size $used_spares] in modules [join $used_modules {, }]"
}
if {[llength $faults]} {
    puts "FAIL cell_roles: [join $faults {; }]"
    exit 1
}
puts "PASS cell_roles: $summary"
