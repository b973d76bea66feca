source $::env(FLOW_DIR)/setup.tcl
load_stage 2_3_pins

# SCAN FLOPS
# Each plain flop becomes the scan flop of the same drive and flavor. Until the chains are
# stitched after global placement, SI reads the flop's own QN, so no scan path leaves its
# clock domain and scan_en = 0 keeps the function.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no net scan_en"
}
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(L|SL|R)$} $master -> edge drive flavor]} continue
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        error "scan: no scan twin for $master"
    }
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $data
    [$flop findITerm SE] connect $scan_enable
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_QN"]
    }
    [$flop findITerm QN] connect $output
    [$flop findITerm SI] connect $output
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF[HL]Q} [[$inst getMaster] getName]]} {
        incr plain
    }
}
puts "scan: $swapped flops swapped, $plain plain flops left"
if {$plain} {
    error "scan: $plain flops have no scan twin"
}

save_stage 2_4_scan
