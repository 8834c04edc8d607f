# regions
# Every wire between the channels and the collectors crosses bank 3 on M6,
# the only free horizontal layer over the macros. The collectors, with
# their clock gates, bank selects, the dispatch select and the output
# buffers, are placed east of bank 3, so that a read data bit or a
# collector control crosses once. The placer keeps all other cells out of a
# region, and the read registers then stay in the channels beside their
# macros. The region is given up after global placement, so that repair
# and clock buffers go where they are needed.
source [file join [file dirname [info script]] .. common db_helpers.tcl]
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr {20 * $site_width}]
foreach bank {0 1 3} {
  set bank$bank [[$block findInst u_bank$bank.u_macro] getBBox]
}

# port buffers
# They are put in here rather than by the flow, so that they can join the
# regions.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

proc port_buffers {patterns} {
  upvar block block
  set buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach pattern $patterns {
      if {![string match $pattern [$bterm getName]]} continue
      foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend buffers [$iterm getInst]
        }
      }
      break
    }
  }
  return $buffers
}
set output_buffers [port_buffers {out_data*}]

# collectors
set registers [matching {g_collector* out_q* u_out_gate*}]
set sinks {}
foreach inst [concat $registers $output_buffers] {
  lappend sinks {*}[data_inputs $inst]
}
region collectors \
  [list [expr {[$bank3 xMax] + $halo}] [$core yMin] [$core xMax] [$core yMax]] \
  [concat $registers [fan_in $sinks] $output_buffers]

# channel A
# The read registers of banks 0 and 1 stay beside their macros' pins, and
# the buffers of the read, write and scan ports beside the west edge. Those
# of banks 2 and 3 are kept out of the other regions, so channel B is left
# to them.
region channel_a \
  [list [expr {[$bank0 xMax] + $halo}] [$core yMin] [expr {[$bank1 xMin] - $halo}] [$core yMax]] \
  [concat [matching {g_bank\\[0\\].* g_bank\\[1\\].*}] [port_buffers {rd_* wr_* scan_*}]]
