# tracks
# The platform's tracks, but for M6, whose grid is shifted so that a slice
# starting on core row SLICE_START_ROW, or 32 rows on, has its M6 pins on
# the top's M6 tracks.
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[[ord::get_db] getTech] findLayer M6]
set grid [$block findTrackGrid $m6]
lassign [$grid getGridPatternX 0] x_origin x_count x_pitch
lassign [$grid getGridPatternY 0] y_origin y_count y_pitch
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set start [expr {[[$block getCoreArea] yMin] + $::env(SLICE_START_ROW) * $row_height}]
set y_offset [expr {($start + $y_origin % $y_pitch) % $y_pitch}]

odb::dbTrackGrid_destroy $grid
make_tracks M6 -x_offset [expr {double($x_origin % $x_pitch) / $dbu}] -x_pitch [expr {double($x_pitch) / $dbu}] \
  -y_offset [expr {double($y_offset) / $dbu}] -y_pitch [expr {double($y_pitch) / $dbu}]
