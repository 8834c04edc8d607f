# pins
# West and east edges on M4, north and south edges on M5. Lane l of an edge
# is its l-th sixteenth counted from the north.
source [file join [file dirname [info script]] .. common db_helpers.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]
set lane_height [expr {$die_height / 16}]
set middle [expr {$die_height / 2}]
set west_band [expr {[[[$block findInst u_slice0] getBBox] xMin] / $dbu}]

# the bits of several buses
proc ports {block names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[bus_bits $block $name]
  }
  return $pins
}

# track positions of a layer in um, in its preferred direction
proc tracks {block layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  return [lmap position [lsort -integer $positions] {expr {$position / $dbu}}]
}

proc place_edge_pin {pin layer x y} {
  if {$layer eq "M4"} {
    set size {0.192 0.024}
  } else {
    set size {0.024 0.192}
  }
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size \
    -force_to_die_boundary
}

# spreads pins evenly over the tracks of a window, the first pin at the
# north end of a west or east window
proc place_window {pins layer x low high} {
  upvar m4_tracks m4_tracks
  set free {}
  foreach y $m4_tracks {
    if {$y >= $low + 0.1 && $y <= $high - 0.1} {
      lappend free $y
    }
  }
  set free [lreverse $free]
  if {[llength $pins] > [llength $free] / 2} {
    error "[llength $pins] pins do not fit between $low and $high um"
  }
  set step [expr {double([llength $free]) / [llength $pins]}]
  set slot [expr {$step / 2}]
  foreach pin $pins {
    place_edge_pin $pin $layer $x [lindex $free [expr {int($slot)}]]
    set slot [expr {$slot + $step}]
  }
}

# a group on every second track, centred on the middle of the edge, with
# the pin at index centre on the middle track
proc place_centred {pins centre layer x} {
  upvar m4_tracks m4_tracks middle middle
  set nearest 0
  set index 0
  foreach y $m4_tracks {
    if {abs($y - $middle) < abs([lindex $m4_tracks $nearest] - $middle)} {
      set nearest $index
    }
    incr index
  }
  set index 0
  foreach pin $pins {
    set track [expr {$nearest + 2 * ($centre - $index)}]
    place_edge_pin $pin $layer $x [lindex $m4_tracks $track]
    incr index
  }
  return [expr {2 * [llength $pins] * 0.048 / 2 + 0.5}]
}

set m4_tracks [tracks $block M4]
set m5_tracks [tracks $block M5]

# west edge
# clk sits on the middle track with the dispatch port and the result bus
# controls around it; the result bus lanes run north to south.
set west_centre [ports $block {
  req_tag req_mask req_ready req_valid clk rst_n req_warp req_src0 req_src1 req_src2
  res_valid res_warp res_reg}]
set reserve [place_centred $west_centre [lsearch -exact $west_centre clk] M4 0.0]

for {set lane 0} {$lane < 16} {incr lane} {
  set pins [lrange [bus_bits $block res_data] [expr {32 * $lane}] [expr {32 * $lane + 31}]]
  lappend pins "res_mask\[$lane\]"
  set high [expr {$die_height - $lane * $lane_height}]
  set low [expr {$high - $lane_height}]
  if {$lane == 7} { set low [expr {$middle + $reserve}] }
  if {$lane == 8} { set high [expr {$middle - $reserve}] }
  place_window $pins M4 0.0 $low $high
}

# east edge
set east_centre [ports $block {bnd_valid bnd_ready bnd_tag}]
set reserve [place_centred $east_centre [expr {[llength $east_centre] / 2}] M4 $die_width]

for {set lane 0} {$lane < 16} {incr lane} {
  set pins {}
  foreach operand {bnd_src0 bnd_src1 bnd_src2} {
    lappend pins {*}[lrange [bus_bits $block $operand] [expr {32 * $lane}] [expr {32 * $lane + 31}]]
  }
  lappend pins "bnd_mask\[$lane\]"
  set high [expr {$die_height - $lane * $lane_height}]
  set low [expr {$high - $lane_height}]
  if {$lane == 7} { set low [expr {$middle + $reserve}] }
  if {$lane == 8} { set high [expr {$middle - $reserve}] }
  place_window $pins M4 $die_width $low $high
}

# north and south edges
# Both groups lie above the west band, west to east, every fourth M5
# track, clear of the M7 straps and their via stacks.
set straps {}
set m7 [$tech findLayer M7]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $m7} {
        lappend straps [list [expr {[$wire xMin] / $dbu - 0.2}] [expr {[$wire xMax] / $dbu + 0.2}]]
      }
    }
  }
}

proc place_row {pins y} {
  upvar m5_tracks m5_tracks straps straps west_band west_band
  set index 0
  foreach x $m5_tracks {
    if {$index >= [llength $pins]} break
    if {$x < 0.5} continue
    set clear 1
    foreach strap $straps {
      if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
        set clear 0
      }
    }
    if {!$clear || [info exists last] && $x - $last < 0.19} continue
    place_edge_pin [lindex $pins $index] M5 $x $y
    set last $x
    incr index
  }
  if {$last > $west_band} {
    error "pins at y $y run past the west band to $last um"
  }
}

place_row [ports $block {
  cfg_clk cfg_rst_n cfg_req cfg_ack cfg_write cfg_addr cfg_wdata cfg_rdata}] $die_height

set scan_pins {scan_en}
for {set chain 0} {$chain < 21} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_row $scan_pins 0.0
