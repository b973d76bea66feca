source $::env(FLOW_DIR)/setup.tcl
load_stage 3_1_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# SCAN FLOPS BY DOMAIN AND PLACE
# Flops are ordered along a serpentine of 10 um bands, hclk flops ahead of core_clk flops, so
# each chain stays local and crosses from hclk to core_clk at most once.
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

# Chain 0 starts and ends on core_clk flops, with the hclk flops in between, so that no scan
# port, whose budget counts from core_clk, is timed against an hclk flop.
set first_core [lsearch -integer -index 0 $flops 1]
if {$first_core > 0} {
    set flops [linsert [lreplace $flops $first_core $first_core] 0 [lindex $flops $first_core]]
}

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
set tie_nets {}
set chain_file [open $results/3_1_scan_chains.txt w]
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
            puts $chain_file "$chain lockup [$latch getName]"
        }
        puts $chain_file "$chain $domain [$flop getName]"
        [$flop findITerm SI] disconnect
        [$flop findITerm SI] connect $previous_net
        set previous_net [output_net $flop QN]
        set previous_domain $domain
        set previous_flop $flop
    }

    # The scan output is tied low in the RTL and already has its port buffer, which now takes
    # the last flop of the chain.
    set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer ""
    foreach iterm [$scan_out getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan: scan_out\[$chain\] has no port buffer"
    }
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous_net
    lappend tie_nets $tie_net

    # The scan input had no load in the RTL, so it gets its port buffer here.
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$chain"]
    set chain_head [odb::dbNet_create $block "scan_in_buffer_${chain}_Y"]
    foreach iterm [[$scan_in getNet] getITerms] {
        $iterm disconnect
        $iterm connect $chain_head
    }
    [$buffer findITerm A] connect [$scan_in getNet]
    [$buffer findITerm Y] connect $chain_head
    set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain, $length flops"
}

close $chain_file

# TIE CELLS
# The tie cell that held the scan outputs low is left without a load.
foreach net [lsort -unique $tie_nets] {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}
global_connect

# REPAIR
# Chain heads and tails reach the scan ports at the south-east corner over long wires.
estimate_parasitics -placement
repair_design
repair_timing -setup

save_stage 3_1_scan_stitch
