set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# PICTURE
# Cells, macros and pins are shown without the rails and the M8 and M9 meshes, which would hide them.
save_image -width 1600 \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    -display_option {Layers/V7 false} -display_option {Layers/V8 false} \
    $::env(PICTURE_PNG)
