# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# channel centres, from the bank macros' places
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    lappend edges [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
  }
}
set edges [lsort -real -index 0 $edges]
set channel_centres {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set gap_start [lindex $left 1]
  set gap_end [lindex $right 0]
  if {$gap_end - $gap_start > 1.0} {
    lappend channel_centres [expr {($gap_start + $gap_end) / 2}]
  }
}
lassign $channel_centres channel_a channel_b

# M5 straps
# About 5 um apart, with one VDD and VSS pair down the middle of each
# channel: the channel rows are fed there and nowhere else, and the macro
# pins on both sides keep the rest of the channel.
set m5_width 0.120
set m5_spacing 0.072
set m5_track 0.048
set pair_half [expr {$m5_width + $m5_spacing / 2}]
set steps [expr {round(($channel_b - $channel_a) / 5.0)}]
set m5_pitch [expr {round(($channel_b - $channel_a) / $steps / $m5_track) * $m5_track}]
set m5_offset [expr {fmod($channel_a - $pair_half, $m5_pitch)}]

# M6 straps
# Six pairs across the slice's height; they are the slice's supply pins,
# and the top drops onto them from its own grid. No via of this grid lies
# above M6, so the cut pitches that the kit's M6 to M7 and M8 to M9 vias
# need are set in the top's grid. The pairs are spaced over the die, and
# the offset counts from the core, which starts one row up.
set m6_width 0.288
set m6_spacing 0.096
set die_height [expr {[[$block getDieArea] dy] / $dbu}]
set core_bottom [expr {[[$block getCoreArea] yMin] / $dbu}]
set m6_pitch [expr {$die_height / 6}]
set m6_offset [expr {$m6_pitch / 2 - $m6_width - $m6_spacing / 2 - $core_bottom}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# bank macros
# their rails run on M4 across the whole macro and meet the M5 straps above
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64
add_pdn_connect -grid banks -layers {M4 M5}
