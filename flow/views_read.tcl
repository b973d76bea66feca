set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(FLOW_VIEWS)

# READ-BACK OF THE ABSTRACT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/penichel_utc.lef
set master [[ord::get_db] findMaster penichel_utc]
if {$master eq "NULL" || [llength [$master getMTerms]] < 600} {
    error "views: the abstract has no block or too few pins"
}
puts "views: abstract read, [llength [$master getMTerms]] pins, [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"
