# slice column
# The slices stand in one column, u_slice0 to the north and u_slice7 to the
# south, all in orientation R0, each as near as the rows allow to the
# height of its lane pair's pins. The channel between u_slice3 and u_slice4
# is 13 rows at least, so that 11 rows of cells remain across the column
# once the rows beside the slices are cut; other neighbours are at least one
# row apart. Every slice starts on an even row, where the rails carry VSS as
# at its own south edge, so that every gap has an odd number of rows. The
# west band is WEST_BAND_SITES wide, and the east band takes the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set core [$block getCoreArea]

set west_sites $::env(WEST_BAND_SITES)
set channel_rows 13
set gap_rows 1

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pcrf_slice"} {
    regexp {^u_slice(\d)$} [$inst getName] -> index
    dict set slices $index $inst
  }
}
if {[dict size $slices] != 8} {
  error "expected eight slices, found [dict size $slices]"
}

set slice_height [[[dict get $slices 0] getMaster] getHeight]
if {$slice_height % $row_height} {
  error "slice height is not a whole number of rows"
}
set slice_rows [expr {$slice_height / $row_height}]
set core_rows [expr {[$core dy] / $row_height}]

proc gap_below {index} {
  upvar channel_rows channel_rows gap_rows gap_rows
  return [expr {$index == 3 ? $channel_rows : $gap_rows}]
}

# highest start of each slice, with all slices above it packed to the north
set highest {}
set top $core_rows
for {set index 0} {$index < 8} {incr index} {
  set start [expr {$top - $slice_rows}]
  dict set highest $index [expr {$start - $start % 2}]
  set top [expr {[dict get $highest $index] - [gap_below $index]}]
}

set x [expr {[$core xMin] + $west_sites * $site_width}]
set lowest 0
for {set index 7} {$index >= 0} {incr index -1} {
  set ideal [expr {$core_rows * (7.5 - $index) / 8.0 - $slice_rows / 2.0}]
  set origin_row [expr {2 * round($ideal / 2)}]
  set origin_row [expr {max($origin_row, $lowest + $lowest % 2)}]
  set origin_row [expr {min($origin_row, [dict get $highest $index])}]
  if {$origin_row < $lowest} {
    error "the slice column does not fit in $core_rows rows"
  }
  set inst [dict get $slices $index]
  set y [expr {[$core yMin] + $origin_row * $row_height}]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts "u_slice$index starts on row $origin_row"
  if {$index > 0} {
    set lowest [expr {$origin_row + $slice_rows + [gap_below [expr {$index - 1}]]}]
  }
}
