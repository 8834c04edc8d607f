# regions
# Every wire between the channels and the collectors crosses bank 3 on M6,
# the only free horizontal layer over the macros. The collectors, with
# their clock gates, bank selects, the dispatch select and the output
# buffers, are placed east of bank 3, so that a read data bit or a
# collector control crosses once. The placer keeps all other cells out of a
# region, and the read registers then stay in the channels beside their
# macros. The region is given up after global placement, so that repair
# and clock buffers go where they are needed.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr {20 * $site_width}]
foreach bank {0 1 3} {
  set bank$bank [[$block findInst u_bank$bank.u_macro] getBBox]
}

proc region {name box members} {
  upvar block block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "region $name: [llength $members] cells"
}

# instances by name, without the escapes of the netlist
proc matching {patterns} {
  upvar block block
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# logic between the registers and their data inputs
proc data_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc fan_in {sinks} {
  set cone [dict create]
  while {[llength $sinks]} {
    set sinks [lassign $sinks iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[dict exists $cone $inst] || [$master isBlock]} continue
      if {[regexp {^(SDF|DFF|ICG)} [$master getName]]} continue
      dict set cone $inst 1
      lappend sinks {*}[data_inputs $inst]
    }
  }
  return [dict keys $cone]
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
