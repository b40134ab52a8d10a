# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cluster mesh
# The top's own rows are joined straight from the M2 rails to the M7 straps,
# which keeps M3 to M6 free for the fan-out of the south edge. A strap of each
# net every 5.4 um keeps the rails of the densely filled strip short.
define_pdn_grid -name cluster -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -pitch 5.4 -offset 1.35 -spacing 2.156
add_pdn_stripe -grid cluster -layer M8 -width 1.6 -pitch 25.0 -offset 5.45 -spacing 10.9
add_pdn_stripe -grid cluster -layer M9 -width 1.6 -pitch 25.0 -offset 5.45 -spacing 10.9
add_pdn_connect -grid cluster -layers {M1 M2}
# The stacked vias under each M7 strap end in a row of V6 cuts, spread to the
# 45 nm spacing that the deck asks for (pitch 0.078 um for 32 nm cuts).
add_pdn_connect -grid cluster -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid cluster -layers {M7 M8}
# V8 cuts at their own minimum pitch fail the layout check, so they are spread
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# tiles
# The tiles bring their supply out as M6 straps. The cluster's M7 straps cross
# them, and V6 cuts are spread to the 45 nm spacing that the deck asks for.
define_pdn_grid -name tiles -macro -cells sw_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
