set platform $::env(FLOW_HOME)/platforms/asap7
set final_dir $::env(FLOW_FINAL)

# TECHNOLOGY FILE
# The platform's layer map is kept. Its LEF list counts from the DEF's folder, so a run-time
# copy names every LEF by its full path, or the vias of the signal wires would be lost.
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64} {
    lappend lef_files $platform/lef/$master.lef
}
set source [open $platform/KLayout/asap7.lyt]
set text [read $source]
close $source
set entries [join [lmap file $lef_files {string cat "<lef-files>" $file "</lef-files>"}] "\n   "]
regsub {<lef-files>[^<]*</lef-files>} $text $entries text
set tech_file $final_dir/asap7.lyt
set target [open $tech_file w]
puts -nonewline $target $text
close $target

# STREAM OUT
# Cells stay instances of the library's layouts. The memory macros have no layout in the kit
# and stay empty boxes.
read_db $::env(FLOW_RESULTS)/6_final.odb
write_gds -tech $tech_file -allow_empty {fake.*} \
    -cells [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds] \
    $final_dir/penichel_utc.gds
