source $::env(FLOW_DIR)/setup.tcl
load_stage 2_2_macros

# PINS OF THE RELEASED ABSTRACT
# The block is a drop-in replacement of release 1.1, so every signal pin takes the layer and shape
# that the committed abstract gives it; the abstract then comes out of this layout unchanged.
set abstract [open $::env(FLOW_DIR)/../views/penichel_utc.lef]
set pin ""
set placed 0
while {[gets $abstract line] >= 0} {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
        set pin $name
        set layer ""
    } elseif {[regexp {^  END } $line]} {
        set pin ""
    } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    } elseif {$pin ne "" && $layer ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
        if {$pin in {VDD VSS}} continue
        place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        incr placed
    }
}
close $abstract
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr ports
    }
}
if {$placed != $ports} {
    error "pins: the abstract places $placed pins for $ports signal ports"
}

save_stage 2_3_pins
