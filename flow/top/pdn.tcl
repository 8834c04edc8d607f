# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M8 and M9 form the mesh and are the block's supply pins. M7 straps drop
# from M8 to the rails of the bands and the channel through via stacks, and
# to the slices' M6 supply straps. The M7 straps keep 2 um from the west
# and east edges, where the pins are.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0 \
  -extend_to_boundary

# V6 cuts need 45 nm between them and pdngen's default leaves 34; V8 arrays
# need the wider pitch as well
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
# their supply pins are the horizontal M6 straps across the whole slice
define_pdn_grid -name slices -voltage_domains CORE -macro -cells pcrf_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
