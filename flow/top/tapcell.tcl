# rows
# Rows over the slice column are cut back to the bands, except in the
# channel between u_slice3 and u_slice4, where rows that come within 0.1 um
# of a slice are cut too: their rails would lie on the slice's obstructions,
# which reach 23 nm past its edges. A margin of 10 sites keeps the end caps
# off the slices' pin edges.
set block [ord::get_db_block]
set margin [expr {10 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set clearance [expr {[$block getDbUnitsPerMicron] / 10}]

set column_left {}
set column_right {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pcrf_slice"} continue
  set box [$inst getBBox]
  if {$column_left eq "" || [$box xMin] < $column_left} { set column_left [$box xMin] }
  if {$column_right eq "" || [$box xMax] > $column_right} { set column_right [$box xMax] }
  switch [$inst getName] {
    u_slice3 { set channel_top [$box yMin] }
    u_slice4 { set channel_bottom [$box yMax] }
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $channel_bottom + $clearance && [$box yMax] <= $channel_top - $clearance} continue
  if {[$box xMax] <= $column_left - $margin || [$box xMin] >= $column_right + $margin} continue

  set site [$row getSite]
  set width [$site getWidth]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row

  set west_sites [expr {($column_left - $margin - [$box xMin]) / $width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [$box xMin] [lindex $origin 1] \
      $orient $direction $west_sites $width
  }
  set east_start [expr {[$box xMin] + \
    (($column_right + $margin - [$box xMin] + $width - 1) / $width) * $width}]
  set east_sites [expr {([$box xMax] - $east_start) / $width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start [lindex $origin 1] \
      $orient $direction $east_sites $width
  }
}

# taps
# A tap every 25 um keeps every cell well within the kit's 30 um.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0 \
  -halo_width_y 0
