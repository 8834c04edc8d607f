# taps
# Rows stop 20 sites short of each macro, which keeps the pin edge clear
# for the router. A tap every 20 um leaves every cell well within the
# kit's 30 um.
set tap_master $::env(TAP_CELL_NAME)
set block [ord::get_db_block]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double([$block getDbUnitsPerMicron])}]
set macro_gap [expr {20 * $site_width}]

tapcell \
  -distance 20 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_gap \
  -halo_width_y 0
