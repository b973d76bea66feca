set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64}

# LIBRARIES AT FF
foreach flavor {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavor}_FF_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_FF_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavor}_FF_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_FF_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_FF_nldm_220123.lib
}
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}

# ROUTED BLOCK
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $::env(HOLD_DEF)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# CLASSES
# Worst hold paths at FF by where they start and end. Scan hops are the paths into SI pins.
set macros [get_cells -filter "ref_name =~ fake*"]
set flops [all_registers -edge_triggered]
set flop_data [all_registers -edge_triggered -data_pins]
set scan_pins {}
set data_pins {}
foreach pin $flop_data {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[get_property $pin lib_pin_name] eq "SI"} {
        lappend scan_pins $pin
    } else {
        lappend data_pins $pin
    }
}
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set inputs [all_inputs -no_clocks]
set classes [list \
    "port inputs" [list -from $inputs] \
    "macro outputs" [list -from $macros] \
    "into macros" [list -to $macro_inputs] \
    "register to register" [list -from $flops -to $data_pins] \
    "outputs" [list -to [all_outputs]] \
    "scan hops" [list -to $scan_pins] \
]

puts [format "%-22s %9s  %-s" Class "Hold (ps)" "Worst path"]
foreach {name selection} $classes {
    set paths [find_timing_paths -path_delay min {*}$selection -group_path_count 3 -sort_by_slack]
    if {![llength $paths]} {
        puts [format "%-22s %9s  %s" $name - "no timed path"]
        continue
    }
    foreach path $paths {
        puts [format "%-22s %9.1f  %s -> %s" $name [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        set name ""
    }
}

# SCAN HOPS
# Every scan input must end a timed hold path; a hop that the timer leaves without one fails.
set hops [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SI && full_name !~ spare_*"]
set timed [llength [find_timing_paths -path_delay min -to $hops -group_path_count 1000000 -endpoint_path_count 1]]
puts "scan hops timed for hold: $timed of [llength $hops]"
if {$timed != [llength $hops]} {
    puts "FAIL hold_report: [expr {[llength $hops] - $timed}] scan hops have no hold path"
    exit 1
}
puts "PASS hold_report: every scan hop has a hold path"
