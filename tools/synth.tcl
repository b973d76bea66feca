# Usage: gatesyn tools/synth.tcl OUT_DIR SDC THREADS RTL_FILES..
lassign $argv out_dir sdc_file threads
set rtl_files [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# LVT is read first, so it sets the units and gives the flops and clock buffers.
foreach flavor {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# CELL CHOICE
# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*}
set_thread_count $threads

# REGISTERS
# Registers keep their source names and polarity, so that the equivalence check and the
# crossing constraints find every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top penichel_utc $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
write_netlist $out_dir/penichel_utc.synth.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
