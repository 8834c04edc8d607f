# pins
# Every pin is on M6, between the supply straps. The west edge faces the
# top's control band and takes every input; the east edge faces the bundle
# stage and takes out_data in bit order.
source [file join [file dirname [info script]] .. common db_helpers.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set layer [$tech findLayer M6]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set pin_width 0.032
set pin_length 0.256
set clearance [expr {$pin_width / 2 + 0.072}]

# supply straps on M6
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $layer} {
        lappend straps [list [expr {[$wire yMin] / $dbu}] [expr {[$wire yMax] / $dbu}]]
      }
    }
  }
}

# free M6 tracks
set free_tracks {}
foreach track [[$block findTrackGrid $layer] getGridY] {
  set y [expr {$track / $dbu}]
  set clear 1
  foreach strap $straps {
    lassign $strap low high
    if {$y + $clearance > $low && $y - $clearance < $high} {
      set clear 0
      break
    }
  }
  if {$clear && $y - $pin_width > 0 && $y + $pin_width < [$die yMax] / $dbu} {
    lappend free_tracks $y
  }
}

# spreads pins evenly over the free tracks in a window of the edge
proc place_group {pins x low high} {
  upvar free_tracks free_tracks pin_width pin_width pin_length pin_length
  set tracks {}
  foreach y $free_tracks {
    if {$y >= $low && $y < $high} {
      lappend tracks $y
    }
  }
  if {[llength $pins] > [llength $tracks]} {
    error "[llength $pins] pins do not fit on [llength $tracks] tracks between $low and $high um"
  }
  set step [expr {double([llength $tracks]) / [llength $pins]}]
  set slot [expr {$step / 2}]
  foreach pin $pins {
    set y [lindex $tracks [expr {int($slot)}]]
    place_pin -pin_name $pin -layer M6 -location [list $x $y] \
      -pin_size [list $pin_length $pin_width] -force_to_die_boundary
    set slot [expr {$slot + $step}]
  }
}

# west edge, windows by the macro pins' heights
# The bottom band carries the read data east over the macros on M6, so it
# takes only the first chain's scan ports. Write data and addresses face
# their macro pins, and the addresses reach 1.6 um past them: packed on
# every free track, their vias broke the cut spacing where they drop to M5.
# The collector controls go to the top band, where the macros' mask pins
# share two nets and leave M6 nearly free.
set write_low [lrange [bus_bits $block wr_data] 0 31]
set write_high [lrange [bus_bits $block wr_data] 32 63]
set addresses [concat [bus_bits $block rd_addr] [bus_bits $block wr_addr]]
set upper_controls [concat \
  [bus_bits $block wr_mask] [bus_bits $block wr_en] [bus_bits $block rd_en] \
  [bus_bits $block op_load] [bus_bits $block op_bank] [bus_bits $block disp_sel] \
  [bus_bits $block disp_load] {scan_en scan_in[1] scan_out[1]}]

place_group {scan_in[0] scan_out[0]} 0.0 4.0 5.0
place_group $write_low 0.0 9.4 14.0
place_group {clk} 0.0 14.0 15.0
place_group $write_high 0.0 15.0 19.0
place_group $addresses 0.0 19.0 23.0
place_group $upper_controls 0.0 23.0 [expr {[$die yMax] / $dbu}]

# east edge
place_group [bus_bits $block out_data] $die_width 0.0 [expr {[$die yMax] / $dbu}]
