# bank macros
# The macro pins sit on one long edge. Banks 0 and 1 face each other across
# channel A, banks 2 and 3 across channel B, and banks 1 and 2 stand back to
# back. The collectors and the output register fill the east part.
set block [ord::get_db_block]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double([$block getDbUnitsPerMicron])}]
set channel_width [expr {150 * $site_width}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    regexp {u_bank(\d)} [$inst getName] -> bank
    dict set banks $bank $inst
  }
}
if {[dict size $banks] != 4} {
  error "expected four bank macros, found [dict size $banks]"
}

set macro_width [expr {[[[dict get $banks 0] getMaster] getWidth] / double([$block getDbUnitsPerMicron])}]
set placements [list \
  0 0.0 MY \
  1 [expr {$macro_width + $channel_width}] R0 \
  2 [expr {2 * $macro_width + $channel_width}] MY \
  3 [expr {3 * $macro_width + 2 * $channel_width}] R0]

# The macros span the die's height, and the rows leave one row free at the
# bottom and the top, so the macros reach past the core. place_macro keeps
# a macro inside the core, hence the placement by odb.
set dbu [$block getDbUnitsPerMicron]
foreach {bank x orientation} $placements {
  set inst [dict get $banks $bank]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] 0
  $inst setPlacementStatus FIRM
}

# pin edges
# On bank 1 and bank 3 an M5 track runs right over the pin column, and the
# router then reaches every pin from above along that one track, which
# shorts. An M5 blockage over each pin column makes it reach the pins on M4
# from the channel, as it does on the mirrored banks.
set tech [[ord::get_db] getTech]
set m5 [$tech findLayer M5]
set reach [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
foreach inst [dict values $banks] {
  set low ""
  set high ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    if {$low eq "" || [$box xMin] < $low} {
      set low [$box xMin]
    }
    if {$high eq "" || [$box xMax] > $high} {
      set high [$box xMax]
    }
  }
  set macro_box [$inst getBBox]
  odb::dbObstruction_create $block $m5 [expr {$low - $reach}] [$macro_box yMin] \
    [expr {$high + $reach}] [$macro_box yMax]
}
