lassign $argv out_dir sdc_file threads keep_modules
set rtl_files [lrange $argv 4 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The patched RTL as tools/synth.tcl builds it, with the new modules kept whole, so that their
# ports name the points where the metal-only change joins the release 1.3 netlist.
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

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*}
set_thread_count $threads

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -ports [split $keep_modules ,]

read_rtl -top penichel_utc $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize
write_netlist $out_dir/penichel_utc.kept.v
