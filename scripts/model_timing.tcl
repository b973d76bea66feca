set platform $::env(FLOW_HOME)/platforms/asap7
set side $::env(MODEL_SIDE)
set corner $::env(MODEL_CORNER)
set netlist $::env(MODEL_NETLIST)
set table_file $::env(MODEL_TABLE)
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64}

proc fail {message} {
    puts "FAIL model_timing: $message"
    exit 1
}

# PORTS OF THE BLOCK
# Read from the routed netlist, so that the wrapper of the model has exactly the block's ports.
set handle [open $netlist]
set header {}
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend header [list $direction [string trim $range] $name]
    }
    if {[regexp {^\s*(wire|[A-Za-z]\w*_ASAP7)} $line]} {
        break
    }
}
close $handle
if {[llength $header] < 10} {
    fail "found only [llength $header] port declarations in [file tail $netlist]"
}

# DESIGN
if {$side eq "flat"} {
    set process [string toupper $corner]
    foreach flavor {LVT RVT SLVT} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
    }
    foreach master $macro_masters {
        read_liberty $platform/lib/NLDM/$master.lib
    }
    read_verilog $netlist
    link_design penichel_utc
    read_spef $::env(MODEL_SPEF)
} elseif {$side eq "model"} {
    read_liberty $::env(MODEL_LIB)
    set wrapper [file rootname $table_file].wrapper.v
    set handle [open $wrapper w]
    set names {}
    foreach port $header {
        lappend names [lindex $port 2]
    }
    puts $handle "module model_top ([join $names {, }]);"
    foreach port $header {
        lassign $port direction range name
        puts $handle "  $direction $range $name;"
    }
    set connections {}
    foreach name $names {
        lappend connections ".${name}(${name})"
    }
    puts $handle "  penichel_utc u_block ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design model_top
} else {
    fail "unknown side $side"
}

# Both sides read the same port constraints. The flat side keeps the block's own exceptions.
# Clocks are propagated on both, so that the model adds its clock-tree arcs to its checks.
read_sdc $::env(MODEL_SDC)
if {$side eq "flat"} {
    read_sdc $::env(MODEL_INNER_SDC)
}
set_propagated_clock [all_clocks]

# WORST SLACK AT EVERY PORT END
set clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clocks [get_full_name $source]
    }
}
set handle [open $table_file w]
set ends 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clocks} {
        continue
    }
    set direction [get_property $port direction]
    set end [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
        set paths [find_timing_paths $end $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        set worst {}
        foreach path $paths {
            set slack [get_property $path slack]
            if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
        lappend slacks [expr {$worst eq "" ? "-" : [format "%.3f" $worst]}]
    }
    puts $handle "$name $direction [join $slacks { }]"
    incr ends
}
close $handle
puts "model_timing: $side at $corner, $ends port ends written to [file tail $table_file]"
