set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# CHANGED NETS AND SPARE CELLS
# The DEF escapes brackets in names and the lists may hold either form, so both are looked up.
# A name that is in neither form stops the script rather than drop out of the picture.
proc read_names {path} {
    set file [open $path]
    set names [split [string trim [read $file]] \n]
    close $file
    if {[llength $names] == 0} {
        error "no names in $path"
    }
    return $names
}

proc design_name {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name] [string map {\\[ [ \\] ]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return [$object getName]
        }
    }
    error "$kind $name is not in $::env(PICTURE_DEF)"
}

set changed_nets {}
foreach name [read_names $::env(PICTURE_NETS)] {
    lappend changed_nets [design_name Net $name]
}
set spare_cells {}
foreach name [read_names $::env(PICTURE_CELLS)] {
    lappend spare_cells [design_name Inst $name]
}
puts "eco2_picture: [llength $changed_nets] nets, [llength $spare_cells] spare cells"

# PICTURE
# Selections and highlights are drawn only by the GUI, so the picture is saved from a script given
# to gui::show, which runs offscreen and closes when the script ends. The changed nets are selected
# rather than highlighted because a selection is drawn with a wider pen. A spare cell is under a
# pixel wide at this size and gets a dot as well as its highlight.
file delete $::env(PICTURE_PNG)
gui::show {
    foreach net $changed_nets {
        gui::selection_add_net $net
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach cell $spare_cells {
        gui::highlight_inst $cell 4
        set box [[$block findInst $cell] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        gui::add_label $x $y "●" center red 9
    }

    gui::set_display_controls "Layers/*" color "#30303040"
    foreach layer {M1 M2 M8 M9 V7 V8} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Misc/Instances/Names" visible false
    save_image -width 800 $::env(PICTURE_PNG)
} false

if {![file exists $::env(PICTURE_PNG)]} {
    error "no picture written to $::env(PICTURE_PNG)"
}
