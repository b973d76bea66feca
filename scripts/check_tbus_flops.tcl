set netlist [lindex $argv 0]
set bits 144
set stages 3

# NETLIST
# Every cell instance of the flat netlist, with the net on each pin, and the driver of each net.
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
    puts "FAIL check_tbus_flops: only $cells cells read from $netlist"
    exit 1
}

# CLOCK
# Each bus flop must take core_clk through clock buffers and inverters alone.
proc clock_source {net} {
    set inversions 0
    while {[info exists ::driver($net)]} {
        lassign $::driver($net) name pin
        if {![regexp {^(BUF|HB|INV|CKINV)} $::master($name) -> kind]} {
            return "$::master($name) $name"
        }
        if {$kind in {INV CKINV}} {
            incr inversions
        }
        set net [dict get $::connection $name A]
    }
    if {$inversions % 2} {
        return "inverted $net"
    }
    return $net
}

# BITS
# Each output bit is traced back to its input pin. Buffers and inverters may lie anywhere on the
# way, flops only on their functional D input, and the bit must arrive uninverted.
set failures 0
set flops {}
for {set bit 0} {$bit < $bits} {incr bit} {
    set net "tbus_out\[$bit\]"
    set stations {}
    set inversions 0
    set problem ""
    while {$net ne "tbus_in\[$bit\]"} {
        if {![info exists driver($net)]} {
            set problem "net $net has no driving cell"
            break
        }
        lassign $driver($net) name pin
        set cell $master($name)
        set pins [dict get $connection $name]
        if {[regexp {^(SDF[HL]|DFF[HL]Q)} $cell]} {
            lappend stations $name
            if {$pin eq "QN"} {
                incr inversions
            }
            set clock [clock_source [dict get $pins CLK]]
            if {$clock ne "core_clk"} {
                set problem "$name is clocked from $clock"
                break
            }
            set net [dict get $pins D]
        } elseif {[regexp {^(BUF|HB)} $cell]} {
            set net [dict get $pins A]
        } elseif {[regexp {^(INV|CKINV)} $cell]} {
            incr inversions
            set net [dict get $pins A]
        } else {
            set problem "$cell $name between flops"
            break
        }
        if {[llength $stations] > $stages} {
            set problem "more than $stages flops"
            break
        }
    }
    if {$problem eq "" && [llength $stations] != $stages} {
        set problem "[llength $stations] flops"
    }
    if {$problem eq "" && $inversions % 2} {
        set problem "bit arrives inverted"
    }
    if {$problem ne ""} {
        if {$failures < 10} {
            puts "check_tbus_flops: bit $bit: $problem"
        }
        incr failures
        continue
    }
    lappend flops {*}$stations
    if {$bit == 0} {
        puts "check_tbus_flops: bit 0 from the west: [join $stations {, }]"
    }
}

set shared [expr {[llength $flops] - [llength [lsort -unique $flops]]}]
if {$failures || $shared} {
    puts "FAIL check_tbus_flops: $failures of $bits bits without exactly $stages core_clk flops and buffers alone, $shared flops shared between bits"
    exit 1
}
puts "PASS check_tbus_flops: $bits of $bits bits pass exactly $stages core_clk flops, with buffers and inverters alone between, [llength $flops] distinct flops"
