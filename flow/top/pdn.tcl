# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M8 and M9 form the mesh and are the block's supply pins. M7 straps drop
# from M8 to the rails of the bands and the channel through via stacks, and
# to the slices' M6 supply straps.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M7 straps
# The slice's abstract gives each of its M6 supply straps a pin shape at
# either end and one along its length, and the drop analysis draws the
# slice's current at the centres of those shapes. A pair of M7 straps
# therefore stands over both ends of the slice, 0.3 um inside it and so
# clear of its signal pins, and one over its middle; the others are spread
# evenly between them. Each band holds two pairs, one 2 um from the core's
# edge, where the pins are, and one halfway to the slices. Three pairs took
# too many of the vertical tracks that the band's wires need, under their
# via stacks, and one pair at the edge left the band's rails 4 to 5% short.
# The slices share one column, so any of them gives its edges.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / $dbu}]
set core_east [expr {[$core xMax] / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pcrf_slice"} { set slice [$inst getBBox] }
}
set m7_width 0.544
set m7_spacing 0.096
set m7_pair [expr {2 * $m7_width + $m7_spacing}]
set west_first [expr {$core_west + 2.0 - $m7_width / 2}]
set slice_first [expr {[$slice xMin] / $dbu + 0.3}]
set slice_last [expr {[$slice xMax] / $dbu - 0.3 - $m7_pair}]
set east_last [expr {$core_east - 2.0 + $m7_width / 2 - $m7_pair}]
set slice_pitch [expr {round(($slice_last - $slice_first) / 10 * $dbu) / $dbu}]
set west_pitch [expr {round(($slice_first - $west_first) / 2 * $dbu) / $dbu}]
set east_pitch [expr {round(($east_last - $slice_last) / 2 * $dbu) / $dbu}]
foreach {first count pitch} [list $west_first 2 $west_pitch $slice_first 11 $slice_pitch \
    [expr {$slice_last + $east_pitch}] 2 $east_pitch] {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $pitch \
    -offset [expr {$first + $m7_width / 2 - $core_west}] -number_of_straps $count -starts_with POWER \
    -extend_to_boundary
}

# rail feed beside the slices
# The east band's rails end at the slice column, 14 um from the inner pair,
# and the repair buffers of the slices' operand pins crowd those ends. A
# narrow pair 1 um out from the column feeds them there. An inner pair of
# full width moved nearer the slices cost 20 ps of setup or more, and the
# same narrow pair in the west band left the late change's wires no room
# to route beside the arbiter.
set edge_width 0.16
set edge_first [expr {[$slice xMax] / $dbu + 1.0}]
add_pdn_stripe -grid core -layer M7 -width $edge_width -spacing $m7_spacing -pitch 10.0 \
  -offset [expr {$edge_first + $edge_width / 2 - $core_west}] -number_of_straps 1 -starts_with POWER \
  -extend_to_boundary

# M8 and M9 straps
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
