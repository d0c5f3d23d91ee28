# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2, straps on M5 and M6, and a mesh on M7 to M9 whose M9
# straps are the block's supply pins; the polygon outline keeps it out of the notch
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# vias at the default pitch break V6 spacing and the M8 to M9 cut rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# grid banks
# M5 straps across each bank's M4 supply pins, and M7 to M9 straps over each
# bank, which doubles the mesh over both bank groups where the current is highest.
# The M9 straps here replace the core's over the banks, so flow/supply_pins.tcl
# makes them supply pins too (pdngen takes -pins for the core grid alone):
# without them the banks were fed along M8 from the core's straps, and the
# sign-off drop at bank 3 was 17.4% (run 11)
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.544 -pitch 4.18 -offset 0.5
add_pdn_stripe -grid banks -layer M8 -width 1.6 -spacing 1.6 -pitch 8.4 -offset 1.0
add_pdn_stripe -grid banks -layer M9 -width 1.6 -spacing 1.6 -pitch 8.36 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}
add_pdn_connect -grid banks -layers {M8 M9} -cut_pitch 0.114

# kernel table
define_pdn_grid -name table -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid table -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}
