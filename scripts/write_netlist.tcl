read_db $::env(NETLIST_DB)

# cells without signal pins (taps, fillers, decaps) have no model
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
puts "netlist: [llength $physical] physical masters left out, $::env(NETLIST_FILE)"
