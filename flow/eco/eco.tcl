# libraries at both corners
source [file join [file dirname [info script]] .. common corners.tcl]

read_db $::env(START_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.10

# functional constraints on the built tree
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set start_time [clock seconds]

# start state
# Every instance's place is kept to prove that none moved. Fill is noted
# with its name, so that what the new cells leave free is put back as it
# was.
set start_places [dict create]
set fill [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  } else {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$master getName]]
  }
}

# room of the change
set rooms [lmap blockage [$block getBlockages] {
  expr {[$blockage isSoft] ? [continue] : $blockage}
}]
if {[llength $rooms] != 1} {
  error "expected one hard placement blockage, the room of the change, found [llength $rooms]"
}
set room [[lindex $rooms 0] getBBox]
set room_left [$room xMin]
set room_bottom [$room yMin]
set room_right [$room xMax]
set room_top [$room yMax]
odb::dbBlockage_destroy [lindex $rooms 0]
puts [format "room %.3f %.3f %.3f %.3f um, blockage removed" [expr {double($room_left) / $dbu}] \
  [expr {double($room_bottom) / $dbu}] [expr {double($room_right) / $dbu}] [expr {double($room_top) / $dbu}]]

remove_fillers
global_route -start_incremental

# delta netlist
# Structural Verilog of one module: ports, wires, bit-wise assigns and cell
# instances with named pins.
set file [open $::env(DELTA_NETLIST)]
set text [read $file]
close $file
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text

proc net_key {reference} {
  set reference [string trim $reference]
  if {[string index $reference 0] eq "\\"} {
    return [string range $reference 1 end]
  }
  if {[regexp {^'|^\d+'} $reference]} {
    error "constant $reference in the delta netlist: synthesis should have given a tie cell"
  }
  if {![regexp {^[A-Za-z_][\w$]*(\s*\[\d+\])?$} $reference]} {
    error "unsupported net reference '$reference' in the delta netlist"
  }
  return [string map {" " ""} $reference]
}

set port_direction [dict create]
set delta_cells [list]
set aliases [dict create]
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq "" || [regexp {^(module|endmodule)\M} $statement]} {
    continue
  }
  if {[regexp {^(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$} $statement -> kind msb lsb names]} {
    if {$kind eq "wire"} continue
    foreach name [split $names ,] {
      set name [net_key $name]
      if {$msb eq ""} {
        dict set port_direction $name $kind
        continue
      }
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set port_direction "$name\[$bit\]" $kind
      }
    }
  } elseif {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
    dict lappend aliases [net_key $left] [net_key $right]
    dict lappend aliases [net_key $right] [net_key $left]
  } elseif {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
    set connections [list]
    foreach {-> pin reference} [regexp -all -inline {\.(\w+)\s*\(([^)]*)\)} $body] {
      if {[string trim $reference] ne ""} {
        lappend connections $pin [net_key $reference]
      }
    }
    lappend delta_cells [list $master [string trimleft $name \\] $connections]
  } else {
    error "unread statement in the delta netlist: [string range $statement 0 80]"
  }
}
puts "delta: [dict size $port_direction] port bits, [llength $delta_cells] cells"

# groups of nets joined by assigns
set net_group [dict create]
dict for {name -} $port_direction {
  dict set net_group $name $name
}
foreach cell $delta_cells {
  foreach {pin name} [lindex $cell 2] {
    dict set net_group $name $name
  }
}
foreach name [dict keys $aliases] {
  if {![dict exists $net_group $name]} {
    dict set net_group $name $name
  }
}
dict for {name -} $aliases {
  if {[dict get $net_group $name] ne $name} continue
  set pending [list $name]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach other [dict get $aliases $current] {
      if {[dict get $net_group $other] ne $name} {
        dict set net_group $other $name
        lappend pending $other
      }
    }
  }
}

# registers of the frozen netlist
# Flop names carry the register's bit, escaped: u_csr.rdata_q\[0\]$_DFFE_PP_.
set registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  if {[regexp {^([^$\\]+)(?:\\\[(\d+)\\\])?\$} [$inst getName] -> register bit]} {
    set key [expr {$bit eq "" ? $register : "$register\[$bit\]"}]
    if {[dict exists $registers $key]} {
      error "register $key is held by two flops"
    }
    dict set registers $key $inst
  }
}

# boundary of the delta
# Each port reads a register's output (QN, the inverse), reads a flop's
# next state at its D pin, or drives that D pin. A bit of older_* is the
# OLDER bit, 3 * link + 2, of relation_q.
# wake_qn, with stride 0, is the top bit of the access wake count.
set boundary {
  reset_qn        {QN u_rst_sync.stage2 1 0}
  request_sync_qn {QN u_csr.u_request_sync.stage2 1 0}
  ack_qn          {QN u_csr.ack_q 1 0}
  wake_qn         {QN u_csr.wake_q 0 4}
  hold_write_qn   {QN u_cfg_port.write_q 1 0}
  hold_addr_qn    {QN u_cfg_port.addr_q 1 0}
  hold_wdata_qn   {QN u_cfg_port.wdata_q 1 0}
  request_qn      {QN u_collectors.request_q 1 0}
  granted_d       {D u_collectors.granted_q 1 0}
  older_d         {D u_collectors.relation_q 3 2}
  rdata_d         {D u_csr.rdata_q 1 0}
  older_out       {D u_collectors.relation_q 3 2}
  rdata_out       {D u_csr.rdata_q 1 0}
}
set port_flop [dict create]
set group_net [dict create]
set outputs [list]
dict for {port direction} $port_direction {
  if {$port eq "clk"} continue
  if {![regexp {^(\w+)(?:\[(\d+)\])?$} $port -> base bit]} {
    error "unexpected port $port"
  }
  if {![dict exists $boundary $base]} {
    error "port $base has no place in the frozen netlist"
  }
  lassign [dict get $boundary $base] pin register stride offset
  set key $register
  if {$bit ne ""} {
    set key "$register\[[expr {$stride * $bit + $offset}]\]"
  } elseif {$stride == 0} {
    # a one-bit port on one bit of a wider register
    set key "$register\[$offset\]"
  }
  if {![dict exists $registers $key]} {
    error "no flop for register $key (port $port)"
  }
  set flop [dict get $registers $key]
  dict set port_flop $port $flop
  set iterm [$flop findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$flop getName] has no net on $pin (port $port)"
  }
  if {$direction eq "input"} {
    set group [dict get $net_group $port]
    set net [$iterm getNet]
    if {[dict exists $group_net $group] && [dict get $group_net $group] ne $net} {
      error "port $port is joined to another input"
    }
    dict set group_net $group $net
  } else {
    lappend outputs $port $flop
  }
}
set clock_group [dict get $net_group clk]

# cells of the delta
# Flops take their register's name in its module; other cells and nets get
# an age_eco_ prefix.
set register_module {age_limit_q u_csr age_q u_collectors}
set new_cells [list]
set new_flops [list]
set touched [dict create]
foreach cell $delta_cells {
  lassign $cell master_name name connections
  # plain flops become their scan twins, as in the frozen design
  regsub {^DFFHQNx(\d)_} $master_name {SDFHx\1_} master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  if {[$master isSequential]} {
    if {![regexp {^(\w+)} $name -> register] || ![dict exists $register_module $register]} {
      error "flop $name belongs to no known register"
    }
    set inst_name "[dict get $register_module $register].[string map {[ \\[ ] \\]} $name]"
  } else {
    set inst_name "age_eco_[regsub -all {[^A-Za-z0-9]+} [string trim $name _] _]"
  }
  if {[$block findInst $inst_name] ne "NULL"} {
    error "instance $inst_name exists already"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  lappend new_cells $inst
  foreach {pin reference} $connections {
    set group [dict get $net_group $reference]
    set iterm [$inst findITerm $pin]
    if {$group eq $clock_group} {
      if {![$master isSequential] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        error "clk reaches $inst_name/$pin, which is no flop's clock pin"
      }
      lappend new_flops $inst
      continue
    }
    if {![dict exists $group_net $group]} {
      set net_name "age_eco_[regsub -all {[^A-Za-z0-9]+} [string trim $group _] _]"
      dict set group_net $group [odb::dbNet_create $block $net_name]
    }
    set net [dict get $group_net $group]
    $iterm connect $net
    dict set touched [$net getName] $net
  }
}

# outputs into the D pins
set rewired 0
foreach {port flop} $outputs {
  set group [dict get $net_group $port]
  if {![dict exists $group_net $group]} {
    error "output $port is driven by nothing"
  }
  set net [dict get $group_net $group]
  set d [$flop findITerm D]
  if {[$d getNet] eq $net} continue
  $d disconnect
  $d connect $net
  dict set touched [$net getName] $net
  incr rewired
}
puts "delta: [llength $new_cells] cells, [llength $new_flops] flops, $rewired D pins rewired"

# placement near the pins
# A boundary port pulls its cells toward its flop; the new cells then settle
# at the mean of their nets' other pins, and are clamped into the room.
# A cell that drives a start flop's D pin is put beside that flop instead:
# from the room, the wire to the relation flops cost up to 80 ps on paths
# that start at the grants, the latest signals of the cycle.
set anchors [dict create]
dict for {port flop} $port_flop {
  set box [$flop getBBox]
  dict lappend anchors [dict get $net_group $port] \
    [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set position [dict create]
set cell_nets [dict create]
set net_cells [dict create]
foreach inst $new_cells {
  dict set position $inst [list [expr {($room_left + $room_right) / 2}] [expr {($room_bottom + $room_top) / 2}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    dict lappend cell_nets $inst $net
    dict lappend net_cells $net $inst
  }
}
set group_of_net [dict create]
dict for {group net} $group_net {
  dict set group_of_net $net $group
}
for {set pass 0} {$pass < 40} {incr pass} {
  set next [dict create]
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach net [expr {[dict exists $cell_nets $inst] ? [dict get $cell_nets $inst] : {}}] {
      set points [list]
      set group [dict get $group_of_net $net]
      if {[dict exists $anchors $group]} {
        lappend points {*}[dict get $anchors $group]
      }
      foreach other [dict get $net_cells $net] {
        if {$other ne $inst} {
          lappend points [dict get $position $other]
        }
      }
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
      }
    }
    if {$count} {
      dict set next $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } else {
      dict set next $inst [dict get $position $inst]
    }
  }
  set position $next
}
set beside [dict create]
foreach {port flop} $outputs {
  set driver [[dict get $group_net [dict get $net_group $port]] getFirstOutput]
  if {$driver eq "NULL" || [lsearch -exact $new_cells [$driver getInst]] < 0} continue
  set box [$flop getBBox]
  dict lappend beside [$driver getInst] \
    [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# A cell that settles far from the room, such as the limit register's
# address decode beside the control registers at the north end, stays
# there: clamped into the room, its nets to those registers crossed the
# west band's most crowded rows and left the route with violations.
set far [expr {40 * $dbu}]
set away 0
set in_room 0
foreach inst $new_cells {
  lassign [dict get $position $inst] x y
  set master [$inst getMaster]
  if {[dict exists $beside $inst]} {
    set points [dict get $beside $inst]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  } elseif {$y > $room_top + $far || $y < $room_bottom - $far} {
    $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
    incr away
  } else {
    set x [expr {min(max(int($x) - [$master getWidth] / 2, $room_left), $room_right - [$master getWidth])}]
    set y [expr {min(max(int($y) - [$master getHeight] / 2, $room_bottom), $room_top - [$master getHeight])}]
    $inst setLocation $x $y
    incr in_room
  }
  $inst setPlacementStatus PLACED
}

puts "placement: [dict size $beside] cells beside the flops that they drive, $away where they settle, $in_room in the room"

# scan
# The new flops join the chain of the nearest scan flop of the top, ahead of
# it, in a nearest-neighbour order. Each new flop takes the scan enable of the
# nearest scan flop.
set start_scan [list]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [string match *cfg_clk [$clock getName]]} continue
  lappend start_scan $inst
}
proc nearest_inst {x y candidates} {
  set best ""
  foreach inst $candidates {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
set sum_x 0
set sum_y 0
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set entry [nearest_inst [expr {$sum_x / [llength $new_flops]}] [expr {$sum_y / [llength $new_flops]}] $start_scan]
set entry_si [$entry findITerm SI]
set chain_in [$entry_si getNet]
$entry_si disconnect
dict set touched [$chain_in getName] $chain_in

set order [list]
set left $new_flops
lassign [$entry getLocation] x y
while {[llength $left]} {
  set next [nearest_inst $x $y $left]
  lappend order $next
  set left [lsearch -all -inline -not -exact $left $next]
  lassign [$next getLocation] x y
}
# The new flops take scan_en through a buffer of their own, beside them and
# fed from the entry flop's enable: hung on the nearest start flops' enable
# nets, they broke the slew limit on those nets once routed.
set enable_source [[$entry findITerm SE] getNet]
set enable_buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] age_eco_scan_enable_buffer]
set enable [odb::dbNet_create $block age_eco_scan_enable]
[$enable_buffer findITerm A] connect $enable_source
[$enable_buffer findITerm Y] connect $enable
$enable_buffer setLocation [expr {$sum_x / [llength $new_flops]}] [expr {$sum_y / [llength $new_flops]}]
$enable_buffer setPlacementStatus PLACED
lappend new_cells $enable_buffer
dict set touched [$enable_source getName] $enable_source
dict set touched [$enable getName] $enable

set link $chain_in
foreach flop $order {
  [$flop findITerm SI] connect $link
  [$flop findITerm SE] connect $enable
  set link [[$flop findITerm QN] getNet]
}
$entry_si connect $link
puts "scan: [llength $order] flops ahead of [$entry getName]"

# region of the room
# The room lies inside the collectors' exclusive region, which keeps out
# every cell that is not in its group, so the new cells placed in that
# region join the group.
set room_group ""
set region_boxes [list]
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  foreach box [$region getBoundaries] {
    if {[$box xMin] <= $room_left && [$box xMax] >= $room_right &&
        [$box yMin] <= $room_bottom && [$box yMax] >= $room_top} {
      set room_group $group
      set region_boxes [lmap box [$region getBoundaries] {
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }]
    }
  }
}
set members 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  foreach box $region_boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      $room_group addInst $inst
      incr members
      break
    }
  }
}
puts "region: $members new cells join group [expr {$room_group eq "" ? "none" : [$room_group getName]}]"

# legalisation with every start cell locked
# Only the new cells may move. Each start cell gets its own status back
# afterwards.
set held [list]
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# clock
# Each new flop joins the nearest leaf of the clk tree, at most four new
# sinks a leaf, so that no leaf buffer's load grows much. Some nets named
# leaf drive further buffers and are passed over, as are leaves of under 10
# sinks: their drivers are small, and a new load there delayed their own
# registers enough to cost 3 ps of hold. No new clock buffer is built.
set leaves [list]
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && ![[[$iterm getInst] getMaster] isSequential]} {
      set registers_only 0
    }
  }
  if {!$registers_only || [$net getITermCount] < 11} continue
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $net $x $y]
}
set leaf_load [dict create]
foreach flop $new_flops {
  lassign [$flop getLocation] flop_x flop_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y
    if {[dict exists $leaf_load $net] && [dict get $leaf_load $net] >= 4} continue
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clock leaf left for [$flop getName]"
  }
  dict incr leaf_load $best
  foreach iterm [$flop getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      $iterm connect $best
    }
  }
  dict set touched [$best getName] $best
  puts [format "clock: %s on %s, %.1f um from its driver" [$flop getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# global route of the touched nets
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing

# repair rounds
# Start cells and nets that the change did not touch are held, so repair
# sizes only the new cells and buffers only the touched nets. Start cells
# stay locked as well, since repair also moves cells along late paths.
# Repair cells that stand inside the region join its group, and every net
# on an added cell loses its wires to the incremental route.
proc repair_round {arguments} {
  global block start_places touched held room_group region_boxes
  set held_cells [list]
  foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  set held_nets [list]
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }

  global_route -start_incremental
  repair_design
  repair_timing {*}$arguments

  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  set added [list]
  foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} continue
    lappend added $inst
    if {$room_group eq "" || [$inst getGroup] ne "NULL"} continue
    lassign [$inst getLocation] x y
    foreach box $region_boxes {
      lassign $box left bottom right top
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        $room_group addInst $inst
        break
      }
    }
  }

  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  global_route -end_incremental
  return $added
}

proc report_slack {title} {
  puts "\nslack, $title"
  foreach corner {slow fast} {
    puts [format "%s: setup wns %.1f tns %.1f, hold wns %.1f" $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min]]
  }
}

# threshold swaps
# Repair may not touch the start cells, and the paths that the change
# lengthens run through them. A faster threshold of the same footprint
# keeps each cell's place, pins and wires, so start cells and the change's
# own cells on paths short of the goal move up one flavour, a round at a
# time, while the SLVT share stays within the specification's quarter.
proc faster_flavour {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [string map [list $from $to] $name]
    }
  }
  return ""
}
proc slvt_share {} {
  global block
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $name] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  return [expr {double($slvt) / $cells}]
}
set swapped_cells [dict create]
set kept_thresholds [dict create]

# one flavour faster in the same footprint; 1 if the cell was swapped
proc swap_faster {name inst} {
  global db swapped_cells
  set master [$inst getMaster]
  set faster [faster_flavour [$master getName]]
  set new_master [expr {$faster eq "" ? "NULL" : [$db findMaster $faster]}]
  if {$new_master eq "NULL" || [$new_master getWidth] != [$master getWidth]} {
    return 0
  }
  $inst swapMaster $new_master
  if {![dict exists $swapped_cells $name]} {
    dict set swapped_cells $name [$master getName]
  }
  return 1
}
set hold_goal 10

# A faster clock buffer would move the capture edge of every register
# below it, so the tree's cells on a path are left as they are.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# start and added cells on the paths of one corner and kind that are short of a goal
proc cells_on_paths {delay corner goal count} {
  global start_places added_names
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -slack_max $goal \
      -group_path_count $count -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || [drives_clock $inst]} continue
      set name [$inst getName]
      if {[dict exists $start_places $name] || [dict exists $added_names $name]} {
        dict set cells $name $inst
      }
    }
  }
  return $cells
}

proc threshold_swaps {goal} {
  global db start_places swapped_cells kept_thresholds hold_goal
  for {set round 0} {$round < 8 && [worst_slack -corner slow -max] < $goal} {incr round} {
    set candidates [cells_on_paths max slow $goal 2000]
    set swaps 0
    dict for {name inst} $candidates {
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} continue
      if {[dict exists $kept_thresholds $name]} continue
      incr swaps [swap_faster $name $inst]
    }

    # a swap that leaves a hold path short is taken back and not tried again
    set reverted 0
    foreach corner {slow fast} {
      dict for {name inst} [cells_on_paths min $corner $hold_goal 1000] {
        if {![dict exists $swapped_cells $name]} continue
        $inst swapMaster [$db findMaster [dict get $swapped_cells $name]]
        dict unset swapped_cells $name
        dict set kept_thresholds $name 1
        incr reverted
      }
    }
    set share [slvt_share]
    puts [format "threshold round %d: %d cells on paths short of %d ps, %d swapped, %d taken back for hold, SLVT %.1f%%" \
      $round [dict size $candidates] $goal $swaps $reverted [expr {100.0 * $share}]]
    if {!$swaps || $share > 0.25} break
  }
}

report_slack "global route, before repair"
set setup_goal 15
set added_cells [repair_round {-setup -hold -setup_margin 0 -hold_margin 20}]
set added_names [dict create]
foreach inst $added_cells {
  dict set added_names [$inst getName] 1
}

# route and extraction
# At 870 ps the collector region is crowded with repair buffers, and an
# incremental route of the change stopped with over 1,000 violations among
# the top's own wires. Every signal wire is therefore taken up and the whole
# top routed afresh, as its flow routed it. The clock tree keeps its wires
# but for the leaves that took new flops: routed afresh, it moved the
# registers' mean clock arrival, from which the port budgets count, and a
# scan output that the top met by 13 ps missed by 19 ps. The remaining
# misses are mended by threshold swaps on the extracted parasitics, which
# need no new route: a second round of repair and route in the dense
# collector region ended with shorts.
foreach net [$block getNets] {
  set kind [$net getSigType]
  if {$kind eq "SIGNAL" || ($kind eq "CLOCK" && [dict exists $touched [$net getName]])} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -congestion_iterations 30
define_process_corner -ext_model_index 0 X

# The route can stop with a few knots left around the collector region's
# corner next to slice 3's control pins. Further calls go on from its wires,
# each with new random choices, until none is left: one took 36 down to 11.
proc route_violations {} {
  set file [open $::env(ECO_DRC_REPORT)]
  set count [regexp -all {violation type:} [read $file]]
  close $file
  return $count
}
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
set violations [route_violations]
for {set call 2} {$call <= 7 && $violations > 0} {incr call} {
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -or_seed $call -verbose 1
  set left [route_violations]
  puts "route call $call: $violations violations before, $left after"
  set violations $left
}

# A route that does not close is still written and signed off, so that
# its violations are reported there and not only here.
set extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]
if {$violations > 0} {
  puts "route: $violations violations are left in the layout"
  lappend extract_args -allow_connection_faults
}
extract_parasitics {*}$extract_args
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)
report_slack "routed"
threshold_swaps $setup_goal

# slew swaps
# The detailed route can lengthen a start net that repair may not buffer,
# so a start cell that drives a pin over its slew limit moves up one
# flavour instead, a round at a time.
proc slew_swaps {} {
  global db block start_places swapped_cells
  set report [file join [file dirname $::env(ECO_DRC_REPORT)] slew_violators.rpt]

  # The scan enable's buffer tree is constant in the functional mode, where
  # the timer gives its nets no slew, so its case analysis is lifted while
  # slews are read. Routed afresh, one of its nets reached 377 ps at
  # sign-off, with its driver's slew read here as 0.
  unset_case_analysis [get_ports scan_en]
  for {set round 0} {$round < 3} {incr round} {
    report_check_types -max_slew -violators > $report
    set drivers [dict create]
    set channel [open $report]
    foreach line [split [read $channel] \n] {
      if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin]} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm $pin] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers [[$iterm getInst] getName] [$iterm getInst]
        }
      }
    }
    close $channel
    set swaps 0
    dict for {name inst} $drivers {
      if {![dict exists $start_places $name] || [drives_clock $inst]} continue
      incr swaps [swap_faster $name $inst]
    }
    puts [format "slew round %d: %d drivers of pins over their limit, %d swapped" $round [dict size $drivers] $swaps]
    if {!$swaps} break
  }
  set_case_analysis 0 [get_ports scan_en]
}
slew_swaps
report_slack "routed, after threshold swaps, [dict size $swapped_cells] cells"


# length of the chain that took the new flops
# The chain is followed back from the entry flop to its scan_in port, and on
# from it to scan_out, through the buffers and inverters that repair left on
# it. The scan shift simulation reads the count.
proc chain_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}
proc chain_next {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return ""
}
set chain_flops 1
set net [[$entry findITerm SI] getNet]
while {[llength [$net getBTerms]] == 0} {
  set inst [chain_driver $net]
  if {$inst eq ""} {
    error "scan chain of [$entry getName] has no driver upstream of [$net getName]"
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr chain_flops
    set net [[$inst findITerm SI] getNet]
  } else {
    set net [[$inst findITerm A] getNet]
  }
}
set port [[lindex [$net getBTerms] 0] getName]
set inst $entry
while {[set inst [chain_next [[$inst findITerm QN] getNet]]] ne ""} {
  incr chain_flops
}
if {![regexp {^scan_in\[(\d+)\]$} $port -> chain]} {
  error "chain of [$entry getName] starts at $port"
}
puts "scan chain $chain: $chain_flops flops"

# no start cell moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} continue
  set now [list {*}[$inst getLocation] [$inst getOrient]]
  if {[lrange [dict get $start_places $name] 0 2] ne $now} {
    puts "moved: $name, [dict get $start_places $name] to $now"
    incr moved
  }
}
set missing 0
dict for {name -} $start_places {
  if {[$block findInst $name] eq "NULL"} {
    incr missing
  }
}
set resized 0
dict for {name -} $swapped_cells {
  if {[dict exists $start_places $name]} {
    incr resized
  }
}
puts "start cells moved $moved, removed $missing, resized to a faster threshold $resized; added cells so resized [expr {[dict size $swapped_cells] - $resized}]"

# fill
# Fill that no new cell covers is put back under its own name. New fill
# closes the gaps under a prefix of its own, so that no start name comes
# back in another place.
set new_boxes [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set fill_masters [list]
foreach entry $fill {
  lassign $entry name master_name x y orient
  set master [$db findMaster $master_name]
  lappend fill_masters $master_name
  set right [expr {$x + [$master getWidth]}]
  set covered 0
  if {[dict exists $new_boxes $y]} {
    foreach span [dict get $new_boxes $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set covered 1
        break
      }
    }
  }
  if {$covered} continue
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "fill: $restored of [llength $fill] cells put back"
filler_placement -prefix ECO_FILLER_ [lsort -unique $fill_masters]
check_placement -verbose -report_file_name $::env(ECO_DRC_REPORT).placement

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# figures
puts "\ncells added [llength $added_cells], of which [llength $delta_cells] came with the delta"
report_slack "final"
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "run time [expr {[clock seconds] - $start_time}] s"

# results
write_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
set physical [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend physical [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(ECO_VERILOG)
