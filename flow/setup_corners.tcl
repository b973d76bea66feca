set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(FLOW_RESULTS)
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64}
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES AT SS AND FF
# From the clock tree on, setup is repaired at SS and hold at FF. The memory macros have one
# typical view, which serves both corners under the constraints' macro derates.
define_corners ss ff
foreach corner {ss ff} process {SS FF} {
    foreach flavor {LVT RVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
}

# LEF VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}

source $::env(FLOW_DIR)/checks.tcl

# STAGE DATABASES
# Behind the clock tree the constraints are read with clock_tree_built set, so that port
# delays count from the mean clock arrival, and the clocks are propagated.
proc load_stage {name} {
    read_db $::results/$name.odb
    read_constraints $::env(FLOW_SDC)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::platform/setRC.tcl
    set_rc_upper_layers
    set_wire_rc -clock -layer M5
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

# WIRE MODEL
# The platform gives M8 and M9 no resistance; the values are those of the extraction rules.
proc set_rc_upper_layers {} {
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
}

# SIGNAL LAYERS
proc set_signal_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# CELL CHOICE
# Repair adds no flops or clock gates, and keeps to the synthesis flavors. RVT comes in only as
# hold cells and by the recovery stage after routing.
proc set_repair_cells {} {
    unset_dont_use {BUF* HB*}
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DLL* DHL* *_ASAP7_75t_R}
}

# Hold repair takes the RVT delay cells alone. HB4xp67 in RVT gives about 35 ps at FF, three
# LVT BUFx2 for 1.4 times the area of one, and leaks far less.
proc set_hold_cells {} {
    set_dont_use {BUF* HB*}
    unset_dont_use {HB*xp67_ASAP7_75t_R}
}

# TIMING REPORT
proc report_stage_timing {name} {
    set report $::results/${name}_timing.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -corner ss > $report
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner ff >> $report
    report_wns >> $report
    report_tns >> $report
    report_worst_slack -min >> $report
    report_design_area >> $report
    puts [format "timing %s: wns %.1f ps, tns %.1f ps, hold %.1f ps" $name \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# PORT REGISTERS
# The largest distance of a port register's clock arrival from its clock's mean, by corner.
proc port_registers {} {
    set inputs [get_ports -quiet [all_inputs -no_clocks] -filter {name != scan_en && name != test_mode && name != core_rst_n && name != hresetn}]
    set registers {}
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
            [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        if {[get_full_name $cell] ne ""} {
            dict set registers [get_full_name $cell] 1
        }
    }
    dict keys $registers
}

proc report_port_registers {{histogram 0}} {
    set registers {}
    foreach name [port_registers] {
        dict set registers $name 1
    }
    foreach clock {core_clk hclk} {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            set mean [::clock_arrival::mean $pins]
            set worst 0.0
            set worst_name ""
            set count 0
            set bins {}
            dict for {pin time} $pins {
                if {![dict exists $registers [get_full_name [$pin instance]]]} continue
                incr count
                dict incr bins [expr {int(floor(($time - $mean) / 10.0)) * 10}]
                if {abs($time - $mean) > abs($worst)} {
                    set worst [expr {$time - $mean}]
                    set worst_name [get_full_name $pin]
                }
            }
            puts [format "port registers: %s %s, mean arrival %.1f ps, %d registers, farthest %+.1f ps at %s" \
                $clock $corner $mean $count $worst $worst_name]
            if {$histogram} {
                foreach bin [lsort -integer [dict keys $bins]] {
                    puts [format "port registers:   %+4d ps: %d" $bin [dict get $bins $bin]]
                }
            }
        }
    }
}

# CLOCK PIN SLEW
# The limit of 60 ps holds at TT; SS slews run about a seventh higher.
proc report_clock_pin_slew {} {
    set worst 0.0
    set worst_name ""
    set over 0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > 65.0} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_name [get_full_name $pin]
        }
    }
    puts [format "clock pins: largest slew at SS %.1f ps at %s, %d pins over 65 ps" $worst $worst_name $over]
}

# CLOCK DRIVERS
# The driver of every register clock pin over 60 ps at SS (the limit is 60 ps at TT, about
# 68 ps at SS) is made one size stronger, up to three times.
proc strengthen_clock_drivers {} {
    set stronger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
        BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    for {set round 0} {$round < 3} {incr round} {
        set drivers [dict create]
        foreach pin [all_registers -clock_pins] {
            if {[get_property $pin slew_max] <= 60.0} continue
            set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
            if {$driver eq ""} continue
            set cell [get_cells -of_objects $driver]
            if {[dict exists $stronger [get_property $cell ref_name]]} {
                dict set drivers [get_full_name $cell] [dict get $stronger [get_property $cell ref_name]]
            }
        }
        if {![dict size $drivers]} break
        dict for {name master} $drivers {
            replace_cell $name $master
        }
        estimate_parasitics -placement
        puts "clock pins: round $round, [dict size $drivers] clock drivers made stronger"
    }
}

# THROUGH-BUS NETS
# Every net from a through-bus port or station flop up to the next station or port, through
# the buffers and inverters between them.
proc through_bus_nets {} {
    set block [ord::get_db_block]
    set queue {}
    foreach bterm [$block getBTerms] {
        if {[string match {tbus_in*} [$bterm getName]]} {
            lappend queue [$bterm getNet]
        }
    }
    foreach inst [$block getInsts] {
        if {[regexp {^u_through_bus\.(east|middle|west)_q} [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend queue [$iterm getNet]
                }
            }
        }
    }
    set nets [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    get_nets [dict keys $nets]
}

# HOOKS
# A step that only the installed router offers stands in a hook file of its own, one per step.
proc run_hook {name} {
    set file $::env(FLOW_HOOKS)/$name.tcl
    if {![file exists $file]} {
        error "hook $name: $file not found"
    }
    uplevel #0 [list source $file]
}

