source $::env(FLOW_DIR)/setup.tcl
load_stage 2_4_scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps over the rows, and meshes on M8 and M9 that carry the current.
# M6 and M7 carry no straps, so they stay free for signals over the macro band. M5 reaches M8
# through via stacks alone.
# The block is fed from above. Every M9 strap is a block pin along its whole length, so the
# parent's bumps or top grid can land on any strap.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M8 and M9 carry no signals, so they are dense. At a 10.8 um pitch each small macro lies under
# two or three M8 pairs, and the top rows get a pair of their own.
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}

# Cut pitches follow the kit's via spacing rules, which the generator's default arrays break.
# Eight rows of cuts keep the M6 pad of each M5-to-M8 stack at 0.6 um, under the 0.64 um
# maximum width of M6, and give V6 and V7 equal arrays, so M7 encloses every V7 at both ends.
add_pdn_connect -grid core_grid -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# Every macro's supply pins run east-west on M4, so M5 straps across it reach each of them
# and join the M8 mesh above. The halo is 1 um above and below, inside the 2 um row cut, so the
# rails of the rows next to a macro still meet the core straps.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $macro_masters \
    -halo {2.0 1.0 2.0 1.0}
add_pdn_stripe -grid macro_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8

pdngen

check_supplies

save_stage 2_5_pdn
