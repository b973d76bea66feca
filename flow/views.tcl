set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(FLOW_RESULTS)
set views $::env(FLOW_VIEWS)
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set process [string toupper $corner]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64}
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES OF ONE CORNER
# Each view is written in a session of its own, so that no delay of another corner leaks into it.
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

# ROUTED BLOCK
read_db $results/6_final.odb
read_spef $::env(FLOW_FINAL)/penichel_utc.spef

# CONSTRAINTS
# The model is built from the mode's hand-off SDC without its driving cells: the model's arcs
# start at the pins, and the parent gives its own drivers.
read_sdc $views/model_$mode.sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name penichel_utc_${mode}_$corner $views/penichel_utc_${mode}_$corner.lib.raw

# ABSTRACT AND NETLISTS
# Written once, in the functional session at SS.
if {$mode eq "func" && $corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/penichel_utc.lef.raw
    write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $views/penichel_utc.v
    write_verilog -include_pwr_gnd -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $views/penichel_utc_pg.v
}
