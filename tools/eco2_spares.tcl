lassign $argv out_file module sdc_file
set rtl_files [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# SPARE CELL KINDS
# The new logic is built from the cell kinds of the release 1.3 spare module alone. The flop stands
# for the spare SDFHx1, whose scan pins the scan stitch takes. The mapper needs a buffer to
# exist; one that it uses becomes the module's inverter pair.
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set_dont_use *
unset_dont_use {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R \
    INVx4_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set_port_buffer -none
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $module $rtl_files
read_sdc $sdc_file
synthesize
write_netlist $out_file
