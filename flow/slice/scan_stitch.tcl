# scan chains
# Two chains of equal length: chain 0 takes the lower half of the flops and
# chain 1 the upper half. Each half is cut into six bands of equal count and
# run as a serpentine, east along one band and west along the next, so that
# a chain starts and ends at the west edge beside its scan ports. SDFH has
# only QN, so each flop's QN feeds the next flop's SI.
set block [ord::get_db_block]
set band_count 6

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the net that a port's own input buffer drives, else the port's net
proc input_net {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# drives an output port from the chain's last net through a buffer
proc drive_output {block port net} {
  set bterm [$block findBTerm $port]
  set old_net [$bterm getNet]
  set driver ""
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $net
    return
  }

  # A port that the netlist ties off has no buffer yet: one is added beside
  # the chain's last flop.
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set name "[regsub -all {\W} $port _]buffer"
  set buffer [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block "${name}_out"]
  $bterm disconnect
  $bterm connect $output_net
  [$buffer findITerm Y] connect $output_net
  [$buffer findITerm A] connect $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $buffer setLocation {*}[[$iterm getInst] getLocation]
    }
  }
  $buffer setPlacementStatus PLACED
}

# scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend flops [list $x $y $inst]
  }
}

# chain groups
# ::scan_groups, where a caller such as the top sets it, pairs a list of
# chain numbers with the names of that group's flops. A group is cut by
# height into one part a chain, every second part reversed like the upper
# half here.
set groups [list {0 1} $flops]
if {[info exists ::scan_groups]} {
  set groups {}
  foreach {chains names} $::scan_groups {
    set members {}
    foreach name $names {
      set inst [$block findInst $name]
      lappend members [list {*}[centre $inst] $inst]
    }
    lappend groups $chains $members
  }
}

set parts {}
foreach {chains members} $groups {
  set members [lsort -integer -index 1 $members]
  set size [expr {([llength $members] + [llength $chains] - 1) / [llength $chains]}]
  set position 0
  foreach chain $chains {
    set part [lrange $members [expr {$position * $size}] [expr {($position + 1) * $size - 1}]]
    if {$position % 2} {
      set part [lreverse $part]
    }
    lappend parts $chain $part
    incr position
  }
}

foreach {chain members} $parts {
  set band_size [expr {int(ceil([llength $members] / double($band_count)))}]
  set order {}
  for {set band 0} {$band < $band_count} {incr band} {
    set cells [lrange $members [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]
    if {$band % 2 == 0} {
      set cells [lsort -integer -index 0 $cells]
    } else {
      set cells [lsort -integer -decreasing -index 0 $cells]
    }
    lappend order {*}[lmap cell $cells {lindex $cell 2}]
  }

  set previous [input_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  drive_output $block "scan_out\[$chain\]" $previous
  puts "scan chain $chain: [llength $order] flops"
}

# tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}
