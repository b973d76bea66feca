source $::env(FLOW_DIR)/setup.tcl
load_stage 3_1_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# SCAN FLOPS BY DOMAIN AND PLACE
# Flops are ordered along a serpentine of 10 um bands, hclk flops first, so each chain stays
# local and crosses from hclk to core_clk at most once.
set fabric {}
foreach register [all_registers -clock hclk -edge_triggered] {
    dict set fabric [get_full_name $register] 1
}
set band [expr {10 * [$block getDbUnitsPerMicron]}]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list [expr {[dict exists $fabric [$inst getName]] ? 0 : 1}] $row $key $inst]
}
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc place_beside {inst anchor} {
    lassign [$anchor getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# STITCHING
# Chains differ by one flop at most. A chain that passes from hclk to core_clk gets a lockup
# latch, open while hclk is low, so the core flop samples the hclk flop's value of the same
# shift cycle. SDFH has only QN, so every chain inverts at each flop.
set total [llength $flops]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    # A chain that ends on a synchronizer's first stage would launch shift data into a
    # metastable stage, so that flop trades places with the one before it.
    if {[string match *first_q* [[lindex $members end 3] getName]]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_domain ""
    set previous_flop ""
    foreach entry $members {
        lassign $entry domain row key flop
        if {$previous_domain eq 0 && $domain == 1} {
            set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] "scan_lockup_$chain"]
            [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
            [$latch findITerm D] connect $previous_net
            set previous_net [output_net $latch Q]
            place_beside $latch $flop
        }
        [$flop findITerm SI] disconnect
        [$flop findITerm SI] connect $previous_net
        set previous_net [output_net $flop QN]
        set previous_domain $domain
        set previous_flop $flop
    }

    # The scan output is tied low in the RTL; its tie cell gives way to a buffer from the last flop.
    set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$scan_out getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $scan_out
    place_beside $buffer $previous_flop
    puts "scan: chain $chain, $length flops"
}
global_connect

save_stage 3_1_scan_stitch
