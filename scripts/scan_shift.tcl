set netlist [lindex $argv 0]
set chain_file [lindex $argv 1]
set chain_count 16

# NETLIST
# Every cell instance of the flat netlist, with the net on each pin. A net has exactly one driver,
# so the chains are traced from scan_out back to scan_in.
set handle [open $netlist]
set text [read $handle]
close $handle

set cells 0
foreach statement [split $text ";"] {
    if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$} $statement -> cell name pins]} continue
    if {$cell in {module input output inout wire assign}} continue
    incr cells
    foreach {-> pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(\s*([^()]*?)\s*\)} $pins] {
        dict set connection $name $pin $net
        if {$pin in {Y QN Q H L CON SN GCLK}} {
            set driver($net) [list $name $pin]
        }
    }
    set master($name) $cell
}
if {$cells < 1000} {
    puts "FAIL scan_shift: only $cells cells read from $netlist"
    exit 1
}

# CHAINS
# Buffers pass the chain through, inverters and scan flops (QN) invert it, and a lockup latch
# holds it for half a cycle without adding a shift.
set output [open $chain_file w]
set failures 0
set on_chains [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net "scan_out\[$chain\]"
    set flops 0
    set inversions 0
    set latches 0
    set steps 0
    set problem ""
    while {$net ne "scan_in\[$chain\]"} {
        if {![info exists driver($net)]} {
            set problem "net $net has no driving cell"
            break
        }
        lassign $driver($net) name pin
        set cell $master($name)
        set pins [dict get $connection $name]
        if {[regexp {^SDF[HL]x} $cell] && $pin eq "QN"} {
            incr flops
            incr inversions
            dict incr on_chains $name
            set net [dict get $pins SI]
        } elseif {[regexp {^DLLx} $cell] && $pin eq "Q"} {
            incr latches
            set net [dict get $pins D]
        } elseif {[regexp {^(BUF|HB)} $cell]} {
            set net [dict get $pins A]
        } elseif {[regexp {^(INV|CKINV)} $cell]} {
            incr inversions
            set net [dict get $pins A]
        } else {
            set problem "$cell $name drives $net inside the chain"
            break
        }
        if {[incr steps] > $cells} {
            set problem "chain does not end at scan_in\[$chain\]"
            break
        }
    }
    if {$problem ne ""} {
        puts "FAIL scan_shift chain $chain: $problem"
        incr failures
        continue
    }
    puts "scan: chain $chain, $flops flops, $inversions inversions, $latches lockup latches"
    puts $output "+chain${chain}_length=$flops"
    puts $output "+chain${chain}_invert=[expr {$inversions % 2}]"
}
close $output
if {$failures} {
    exit 1
}

# EVERY FLOP ON ONE CHAIN
# Spare flops stay off the chains until a metal fix stitches one in.
set scan_flops 0
foreach name [array names master] {
    if {[regexp {^SDF[HL]x} $master($name)] && (![string match spare_* $name] || [dict exists $on_chains $name])} {
        incr scan_flops
    }
}
set shared 0
dict for {name count} $on_chains {
    if {$count > 1} {
        incr shared
    }
}
if {[dict size $on_chains] != $scan_flops || $shared} {
    puts "FAIL scan_shift: [dict size $on_chains] of $scan_flops scan flops on the chains, $shared on more than one"
    exit 1
}
puts "scan: $chain_count chains hold all $scan_flops scan flops"
