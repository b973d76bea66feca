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

# MACRO CLOCK LEAD
# The lead of a macro is the mean arrival of its launching registers (the core_clk registers
# whose paths end at its data inputs) less the arrival at its latest clock pin, at each corner.
# Arrivals are midway between early and late, as the port budgets count them.
proc clock_pin_arrival {pin {clock core_clk}} {
    set found {}
    foreach corner {ss ff} {
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
        set head "($clock ^) r "
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "clock arrival: no rising $clock edge at [get_full_name $pin] at $corner"
        }
        dict set found $corner [expr {($early + $late) / 2.0}]
    }
    return $found
}

proc macro_clock_pins {macro} {
    set pins {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc macro_launch_pins {macro} {
    set inputs {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            lappend inputs $pin
        }
    }
    set core_registers {}
    foreach cell [all_registers -rise_clock core_clk -edge_triggered] {
        dict set core_registers [get_full_name $cell] 1
    }
    set pins {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
        if {![dict exists $core_registers [get_full_name $cell]] || [string match fake* [get_property $cell ref_name]]} continue
        lappend pins {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
    }
    return $pins
}

# {ss lead ff lead} of one macro, in ps.
proc macro_lead {macro} {
    set launch [macro_launch_pins $macro]
    if {![llength $launch]} {
        error "macro lead: [get_full_name $macro] has no launching core_clk register"
    }
    set sums {ss 0.0 ff 0.0}
    foreach pin $launch {
        dict for {corner time} [clock_pin_arrival $pin] {
            dict set sums $corner [expr {[dict get $sums $corner] + $time}]
        }
    }
    set latest {ss -1e9 ff -1e9}
    foreach pin [macro_clock_pins $macro] {
        dict for {corner time} [clock_pin_arrival $pin] {
            dict set latest $corner [expr {max([dict get $latest $corner], $time)}]
        }
    }
    dict map {corner sum} $sums {
        expr {$sum / [llength $launch] - [dict get $latest $corner]}
    }
}

# The lead at FF that a macro's branch aims at: the hold of 50 ps and the 8 ps of uncertainty,
# less the fastest clock-to-output of an LVT scan flop at FF (28 ps), plus the launching
# registers' spread below their mean and the derates of 5% on both clock paths below the root
# buffer, where the branch leaves the tree, and a margin: 16 ps for hold repair at global route
# and for the placement estimate, and 6 ps on the routed wires, where only the extraction and the
# routed hold ECO remain.
proc root_arrival {} {
    set block [ord::get_db_block]
    foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            return [dict get [clock_pin_arrival [get_pins "[[$iterm getInst] getName]/Y"]] ff]
        }
    }
    error "macro lead: core_clk has no root buffer"
}

proc macro_lead_target {macro {root ""} {margin 16.0}} {
    if {$root eq ""} {
        set root [root_arrival]
    }
    set times [lmap pin [macro_launch_pins $macro] {dict get [clock_pin_arrival $pin] ff}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set arrival [tcl::mathfunc::max {*}[lmap pin [macro_clock_pins $macro] {dict get [clock_pin_arrival $pin] ff}]]
    set derates [expr {0.05 * ($mean - $root) + 0.05 * ($arrival - $root)}]
    expr {50.0 + 8.0 - 28.0 + $mean - [tcl::mathfunc::min {*}$times] + $derates + $margin}
}

# The buffers of a macro's own branch, from its clock pin back to its trunk.
proc macro_branch_buffers {macro} {
    set buffers {}
    set iterm [sta::sta_to_db_pin [lindex [macro_clock_pins $macro] 0]]
    while {1} {
        set driver [[$iterm getNet] getFirstDriverInst]
        if {$driver eq "NULL" || ![regexp {^clkbuf_(early_macro|delay)_} [$driver getName]]} break
        lappend buffers $driver
        set iterm [$driver findITerm A]
    }
    return $buffers
}

# One step of delay on an early branch, in place. Slower: a branch buffer from SLVT to LVT, or a
# delay buffer (clkbuf_delay_*) from SLVT to LVT to RVT. Faster: the same steps back, the delay
# buffers first, since an SLVT branch buffer leaks most. A step is about 2 to 6 ps at FF. False
# when no step is left.
proc branch_delay_step {buffers direction} {
    set delays [lsearch -all -inline -glob [lmap buffer $buffers {$buffer getName}] clkbuf_delay_*]
    if {$direction > 0} {
        set steps {branch SL L delay SL L delay L R}
    } else {
        set steps {delay R L delay L SL branch L SL}
    }
    foreach {kind from to} $steps {
        foreach buffer $buffers {
            set master [[$buffer getMaster] getName]
            set is_delay [expr {[lsearch -exact $delays [$buffer getName]] >= 0}]
            if {$is_delay != ($kind eq "delay") || ![regexp "^(.*_ASAP7_75t_)$from\$" $master -> stem]} continue
            replace_cell [$buffer getName] $stem$to
            return 1
        }
    }
    return 0
}

# Takes the delay buffer nearest the clock pin out of a macro's branch; false when it has none.
proc remove_branch_delay {buffers} {
    foreach buffer $buffers {
        if {![string match clkbuf_delay_* [$buffer getName]]} continue
        set input_net [[$buffer findITerm A] getNet]
        set output_net [[$buffer findITerm Y] getNet]
        set loads {}
        foreach iterm [$output_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        odb::dbInst_destroy $buffer
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input_net
        }
        odb::dbNet_destroy $output_net
        return 1
    }
    return 0
}

# Each macro's lead at FF is brought within 4 ps of its target by steps of delay on its branch,
# which keep every cell and wire in place, and where no faster step is left and removal is
# allowed, by taking a delay buffer out. Without a parasitics option the stage's extracted wires
# stay as they are.
proc trim_macro_leads {stage {parasitics ""} {removal 0} {margin 16.0}} {
    set root [root_arrival]
    set removed 0
    for {set round 0} {$round < 12} {incr round} {
        set stepped 0
        foreach macro [get_cells -filter "ref_name =~ fake*"] {
            set error [expr {[dict get [macro_lead $macro] ff] - [macro_lead_target $macro $root $margin]}]
            if {abs($error) <= 4.0} continue
            set buffers [macro_branch_buffers $macro]
            if {[branch_delay_step $buffers [expr {$error > 0 ? 1 : -1}]]} {
                incr stepped
            } elseif {$removal && $error < -8.0 && [remove_branch_delay $buffers]} {
                incr stepped
                incr removed
            }
        }
        if {!$stepped} break
        if {$parasitics ne ""} {
            estimate_parasitics $parasitics
        }
    }
    foreach macro [get_cells -filter "ref_name =~ fake*"] {
        set flavors [lmap buffer [lreverse [macro_branch_buffers $macro]] {regsub {^.*_ASAP7_75t_} [[$buffer getMaster] getName] {}}]
        puts [format "macro lead %s: %-46s FF %5.1f ps, target %5.1f ps, branch %s" $stage [get_full_name $macro] \
            [dict get [macro_lead $macro] ff] [macro_lead_target $macro $root $margin] [join $flavors -]]
    }
    puts "macro lead $stage: branches trimmed in $round rounds, $removed delay buffers taken out"
}

proc report_macro_leads {stage} {
    set leads {ss {} ff {}}
    foreach macro [get_cells -filter "ref_name =~ fake*"] {
        set lead [macro_lead $macro]
        puts [format "macro lead %s: %-46s FF %5.1f ps, SS %5.1f ps" $stage [get_full_name $macro] \
            [dict get $lead ff] [dict get $lead ss]]
        dict for {corner value} $lead {
            dict lappend leads $corner $value
        }
    }
    puts [format "macro lead %s: FF %.1f to %.1f ps, SS %.1f to %.1f ps over %d macros" $stage \
        [tcl::mathfunc::min {*}[dict get $leads ff]] [tcl::mathfunc::max {*}[dict get $leads ff]] \
        [tcl::mathfunc::min {*}[dict get $leads ss]] [tcl::mathfunc::max {*}[dict get $leads ss]] \
        [llength [dict get $leads ff]]]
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

