# scan chains
# Chains 16 and 17 take the clk flops of the west band, 18 and 19 those of
# the east band, and chain 20 the cfg_clk flops. The slices' chains 0 to 15
# are wired port to port in the netlist.
set block [ord::get_db_block]

# the clock port that reaches a pin, back through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "no clock reaches [[$iterm getInst] getName]"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# the column's middle divides the west band from the east band
set column_left {}
set column_right {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pcrf_slice"} continue
  set box [$inst getBBox]
  if {$column_left eq "" || [$box xMin] < $column_left} { set column_left [$box xMin] }
  if {$column_right eq "" || [$box xMax] > $column_right} { set column_right [$box xMax] }
}
set column_middle [expr {($column_left + $column_right) / 2}]

set west {}
set east {}
set control {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  set box [$inst getBBox]
  if {$clock eq "cfg_clk"} {
    lappend control [$inst getName]
  } elseif {$clock ne "clk"} {
    error "[$inst getName] is clocked from $clock"
  } elseif {([$box xMin] + [$box xMax]) / 2 < $column_middle} {
    lappend west [$inst getName]
  } else {
    lappend east [$inst getName]
  }
}

set ::scan_groups [list {16 17} $west {18 19} $east {20} $control]
source $::env(SCAN_SCRIPT_DIR)/scan_stitch.tcl
