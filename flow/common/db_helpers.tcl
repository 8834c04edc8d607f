# database helpers shared by the floorplan and placement scripts of both levels
# Procedures that read the caller's block take it by upvar, as the scripts
# are sourced inside the flow's hook procedures.

# an exclusive region holding the given instances; returns their count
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
  return [llength $members]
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

# bits of a bus, lowest first
proc bus_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    } elseif {[$bterm getName] eq $name} {
      lappend bits [list 0 $name]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}
