# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5 straps exist only in the spine, because rows and M5 stop at the
# banks. The M8 and M9 mesh covers the whole die and is fed from above on M9.
# M8 and M9 straps are the widest the rules allow (2.0 um), and straps with
# edges over 1 um long must stand 1.0 um apart, so each rail has a third of
# both layers.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.5
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.5

# STACKED VIAS
# A stack from a 0.12 um M5 strap to M8 keeps seven cuts on each level. Its
# M6 and M7 landings are then 0.522 um tall, under the 0.64 um limit on M6,
# with 11 nm of M7 beyond the end cuts of V7. The cut pitch of 0.078 keeps V6
# and V7 at the deck's 45 nm, and 0.114 does the same for V8.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# BANKS
# The bank brings its supply up on M5 straps, which join every M8 strap of
# their rail by the same seven-cut stacks.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells l3d_bank -grid_over_pg_pins
add_pdn_connect -grid bank -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
