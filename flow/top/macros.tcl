# slice column
# The slices stand in one column, u_slice0 to the north and u_slice7 to the
# south, each as near as the grid allows to the height of its lane pair's
# pins. A slice may start only where two grids meet: its M6 pins must lie on
# the top's M6 tracks, and its own rails must carry the supply that the
# top's row grid has at their heights. The slice's rails lie one row inside
# its outline, so neighbours may abut, and the channel between u_slice3 and
# u_slice4 keeps at least CHANNEL_ROWS rows of cells across the column once
# the rows touching the slices are cut. The west band is WEST_BAND_SITES
# wide, and the east band takes the rest.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set core [$block getCoreArea]
set die [$block getDieArea]

set west_sites $::env(WEST_BAND_SITES)
set channel_rows [expr {$::env(CHANNEL_ROWS) + 2}]
set orientations $::env(SLICE_ORIENTATIONS)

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
set master [[dict get $slices 0] getMaster]
set slice_height [$master getHeight]
if {$slice_height % $row_height} {
  error "slice height is not a whole number of rows"
}
set slice_rows [expr {$slice_height / $row_height}]

# slice pins and rails, in the slice's own frame
set m6 [$tech findLayer M6]
set pin_heights {}
set rails {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set layer [$box getTechLayer]
      if {[$mterm getSigType] eq "SIGNAL" && $layer eq $m6} {
        lappend pin_heights $centre
      } elseif {[$mterm getSigType] in {POWER GROUND} && [$layer getName] eq "M2"} {
        lappend rails [list $centre [$mterm getSigType]]
      }
    }
  }
}
set pin_heights [lsort -unique -integer $pin_heights]
set rails [lsort -unique $rails]

# the top's M6 tracks
set tracks [dict create]
foreach y [[$block findTrackGrid $m6] getGridY] {
  dict set tracks $y 1
}

# supply of the rail at a row boundary, from the rows' orientations
set boundary_supply [dict create]
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  set height [[$row getSite] getHeight]
  if {[$row getOrient] in {R0 MY}} {
    dict set boundary_supply $y GROUND
    dict set boundary_supply [expr {$y + $height}] POWER
  } else {
    dict set boundary_supply $y POWER
    dict set boundary_supply [expr {$y + $height}] GROUND
  }
}

proc local_to_top {y origin orientation} {
  upvar slice_height slice_height
  if {$orientation eq "MX"} {
    return [expr {$origin + $slice_height - $y}]
  }
  return [expr {$origin + $y}]
}

proc fits {origin orientation} {
  upvar pin_heights pin_heights rails rails tracks tracks boundary_supply boundary_supply \
    slice_height slice_height
  foreach y $pin_heights {
    if {![dict exists $tracks [local_to_top $y $origin $orientation]]} {
      return 0
    }
  }
  foreach rail $rails {
    lassign $rail y supply
    set top_y [local_to_top $y $origin $orientation]
    if {![dict exists $boundary_supply $top_y] || [dict get $boundary_supply $top_y] ne $supply} {
      return 0
    }
  }
  return 1
}

# every start row and orientation that meets both grids
set core_rows [expr {[$core dy] / $row_height}]
set starts {}
for {set row 0} {$row + $slice_rows <= $core_rows} {incr row} {
  set origin [expr {[$core yMin] + $row * $row_height}]
  foreach orientation $orientations {
    if {[fits $origin $orientation]} {
      lappend starts [list $row $orientation]
    }
  }
}
if {![llength $starts]} {
  error "no start row puts the slice pins on the M6 tracks with matching rails"
}
puts "slice starts meeting both grids: [llength $starts], first [lrange $starts 0 3]"

# ideal start of each slice, centred on its lane pair's eighth of the die
set die_rows [expr {double([$die dy]) / $row_height}]
set core_offset [expr {double([$core yMin] - [$die yMin]) / $row_height}]
proc ideal {index} {
  upvar die_rows die_rows core_offset core_offset slice_rows slice_rows
  return [expr {$die_rows * (7.5 - $index) / 8.0 - $slice_rows / 2.0 - $core_offset}]
}

proc gap_below {index} {
  upvar channel_rows channel_rows
  return [expr {$index == 3 ? $channel_rows : 0}]
}

# least squared distance from the ideal starts, south to north
set best [dict create]
foreach start $starts {
  set row [lindex $start 0]
  dict set best 7 $start [list [expr {($row - [ideal 7]) ** 2}] [list $start]]
}
for {set index 6} {$index >= 0} {incr index -1} {
  foreach start $starts {
    set row [lindex $start 0]
    set cost ""
    dict for {below entry} [dict get $best [expr {$index + 1}]] {
      lassign $entry below_cost below_chain
      if {[lindex $below 0] + $slice_rows + [gap_below $index] > $row} continue
      if {$cost eq "" || $below_cost < $cost} {
        set cost $below_cost
        set chain $below_chain
      }
    }
    if {$cost ne ""} {
      dict set best $index $start \
        [list [expr {$cost + ($row - [ideal $index]) ** 2}] [concat $chain [list $start]]]
    }
  }
}
if {![dict exists $best 0] || ![dict size [dict get $best 0]]} {
  error "the slice column does not fit in $core_rows rows"
}
set cost ""
dict for {start entry} [dict get $best 0] {
  if {$cost eq "" || [lindex $entry 0] < $cost} {
    lassign $entry cost chain
  }
}

# the chain runs from u_slice7 to u_slice0
set x [expr {[$core xMin] + $west_sites * $site_width}]
foreach start $chain index {7 6 5 4 3 2 1 0} {
  lassign $start row orientation
  set inst [dict get $slices $index]
  $inst setOrient $orientation
  $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
  $inst setPlacementStatus FIRM
  puts [format "u_slice%d starts on row %d, %s, %.2f um from its lane pair" $index $row \
    $orientation [expr {($row - [ideal $index]) * $row_height / double($dbu)}]]
}
