set views $::env(FLOW_VIEWS)

# READ-BACK OF THE TIMING MODELS
foreach model [lsort [glob $views/penichel_utc_*.lib]] {
    read_liberty $model
    set library [file rootname [file tail $model]]
    set cell [get_lib_cells -quiet $library/penichel_utc]
    if {$cell eq ""} {
        error "views: [file tail $model] has no cell penichel_utc"
    }
    puts "views: [file tail $model] read, [llength [get_lib_pins -of_objects $cell]] pins"
}
