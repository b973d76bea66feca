set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(FLOW_RESULTS)
set views $::env(FLOW_VIEWS)
set corner $::env(FLOW_CORNER)
set process [string toupper $corner]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64}
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES OF ONE CORNER
# Each corner's view is written in a session of its own, so that no delay of the other
# corner leaks into it.
foreach flavor {LVT SLVT} {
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
# The view's SDC has no driving cells: the model's arcs start at the pins, and the top gives
# its own drivers.
set ::clock_tree_built 1
read_sdc $views/penichel_utc.sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name penichel_utc_$corner $views/penichel_utc_$corner.lib

# ABSTRACT
# Written once, with the slow corner.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/penichel_utc.lef
}
