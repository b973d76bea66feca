set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(FLOW_RESULTS)
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64}
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES AT SS
foreach flavor {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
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
proc load_stage {name} {
    read_db $::results/$name.odb
    read_constraints $::env(FLOW_SDC)
    source $::platform/setRC.tcl
    set_rc_upper_layers
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

# WIRE MODEL
# The platform gives M8 and M9 no resistance, so the grid's drop analysis stops without these.
# The resistances are those of the extraction rules; no signal runs there, so the capacitance
# only has to be defined.
proc set_rc_upper_layers {} {
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
}

# SIGNAL LAYERS
proc set_signal_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}
