set root [file dirname [file dirname [file normalize [info script]]]]
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "unknown"}]
set failed 0
set known_misses {}

proc give_up {reason} {
  global level
  puts "FAIL $level/inputs $reason"
  exit 1
}

proc report {item passed figure} {
  global level known_misses failed
  if {$passed} {
    puts "PASS $level/$item $figure"
    return
  }
  foreach pattern $known_misses {
    if {[string match $pattern targets/$level/$item]} {
      puts "OPEN $level/$item $figure"
      return
    }
  }
  puts "FAIL $level/$item $figure"
  set failed 1
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc um2 {value} {
  return [format %.1f [expr {double($value) / $::dbu / $::dbu}]]
}

proc first_few {items} {
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown "... [expr {[llength $items] - 5}] more"
  }
  return [join $shown ", "]
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# inputs
if {$level ni {slice top}} {
  give_up "LEVEL must be slice or top"
}
set design pcrf_$level
set inputs {DEF CONFIG FLOW_HOME}
if {$level eq "top"} {
  lappend inputs SLICE_LEF SLICE_DEF
}
foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
foreach name [lsearch -all -inline -not $inputs FLOW_HOME] {
  if {![file isfile $::env($name)] || ![file readable $::env($name)]} {
    give_up "cannot read $name $::env($name)"
  }
}

# known misses
if {[info exists ::env(PENDING)] && $::env(PENDING) ne ""} {
  set pending_file $::env(PENDING)
  if {![file readable $pending_file]} {
    give_up "cannot read PENDING $pending_file"
  }
} else {
  set pending_file $root/signoff/pending
}
if {[file readable $pending_file]} {
  foreach line [split [read_text $pending_file] \n] {
    set key [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    if {$key eq "" || [string index $key 0] eq "#" || [string first : $key] >= 0} continue
    lappend known_misses [string map {\[ \\\[ \] \\\] ? \\? \\ \\\\} $key]
  }
}

# flow settings
set config {}
set text [regsub -all {\\\n} [read_text $::env(CONFIG)] " "]
foreach line [split $text \n] {
  if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z][A-Z0-9_]*)\s*(?::=|\?=|=)\s*([^#]*)} $line -> name value]} {
    dict set config $name [string trim [regsub -all {\s+} $value " "]]
  }
}
foreach name {DESIGN_NAME DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $config $name]} {
    give_up "$::env(CONFIG) sets no $name"
  }
}
if {[dict get $config DESIGN_NAME] ne $design} {
  give_up "$::env(CONFIG) is for [dict get $config DESIGN_NAME], not $design"
}

# synchroniser stages from the rtl
if {[info exists ::env(RTL)] && $::env(RTL) ne ""} {
  set rtl_files $::env(RTL)
} else {
  set rtl_files [glob -nocomplain $root/rtl/*.sv]
}
if {![llength $rtl_files]} {
  give_up "no RTL to find the synchronisers in"
}
set sync_instances {}
set first_stages {}
set later_stages {}
foreach path $rtl_files {
  if {![file readable $path]} {
    give_up "cannot read RTL $path"
  }
  set text [regsub -all {//[^\n]*} [read_text $path] ""]
  foreach {match module body} [regexp -all -inline {\mmodule\s+(pcrf_sync|pcrf_reset_sync)\M(.*?)\mendmodule\M} $text] {
    set ports [regexp -all -inline {\minput\s+(?:logic\s*)?(?:\[[^\]]*\]\s*)?(\w+)} $body]
    set ports [lmap {match port} $ports {set port}]
    foreach {match register source} [regexp -all -inline {(\w+)\s*<=\s*(\w+)\s*;} $body] {
      if {$source in $ports} {
        lappend first_stages $register
      } else {
        lappend later_stages $register
      }
    }
  }
  set text [regsub -all {\mmodule\s+\w+} $text ""]
  foreach {match module instance} [regexp -all -inline {\m(pcrf_sync|pcrf_reset_sync)\M\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
    lappend sync_instances $instance
  }
}
if {![llength $sync_instances] || ![llength $first_stages]} {
  give_up "no pcrf_sync or pcrf_reset_sync instance found in the RTL"
}

# stage of a synchroniser flop, or "" for any other cell
proc sync_stage {name} {
  global sync_instances first_stages later_stages
  if {![regexp {^(.*)\.(\w+)(?:\\?\[\d+\\?\])*(?:\$\S*)?$} $name -> path register]} {
    return ""
  }
  if {[lindex [split $path .] end] ni $sync_instances} {
    return ""
  }
  if {$register in $first_stages} {
    return first
  }
  if {$register in $later_stages} {
    return later
  }
  return ""
}

# layout
foreach {tool id} {ODB 127 ODB 128 ODB 130 ODB 131 ODB 132 ODB 133 ODB 134 ODB 227 ODB 394} {
  catch {suppress_message $tool $id}
}
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lefs $lef_dir/fakeregfile_128x64.lef

if {$level eq "top"} {
  lappend lefs $::env(SLICE_LEF)
}
foreach lef $lefs {
  if {![file readable $lef]} {
    give_up "cannot read $lef"
  }
  if {[catch {read_lef $lef} message]} {
    give_up "cannot read $lef: $message"
  }
}

proc load_design {def design args} {
  if {[catch {read_def {*}$args $def} message]} {
    give_up "cannot read $def: $message"
  }
  if {[llength $args]} {
    set block [[[ord::get_db] findChip [lindex $args end]] getBlock]
  } else {
    set block [ord::get_db_block]
  }
  if {$block eq "NULL" || [$block getName] ne $design} {
    give_up "$def holds no $design"
  }
  if {![llength [$block getInsts]] || ![llength [$block getBTerms]]} {
    give_up "$def holds no cells or no pins"
  }
  return $block
}

proc config_box {name} {
  global config dbu
  set values [dict get $config $name]
  if {[llength $values] != 4 || [catch {lmap value $values {expr {round($value * $dbu)}}} box]} {
    give_up "$name in the flow settings is not a box: $values"
  }
  return $box
}

# cell classes
proc is_flop {master} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

proc is_tap {master} {
  return [expr {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]}]
}

proc is_fill {master} {
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

proc is_standard {master} {
  return [string match CORE* [$master getType]]
}

proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_standard $master] && ![is_fill $master]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}

proc bus_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side none
  set nearest ""
  foreach {edge distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set side $edge
      set nearest $distance
    }
  }
  return [expr {$nearest > 0 ? "none" : $side}]
}

proc signal_bterms {block} {
  return [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
  }]
}

# scan tracing
# A one-input cell is a buffer or an inverter, through which a scan link
# may run. Sequential cells and clock gates have more inputs.
proc through_pin {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_flop $master]} {
    return ""
  }
  set inputs [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc scan_successors {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block $inst $pin]
        }
      } elseif {[is_flop $master]} {
        if {$pin eq "SI"} {
          lappend found [list flop $inst]
        }
      } elseif {[through_pin $inst] ne ""} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $found
}

proc clock_root {net} {
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} {
      return unconnected
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[set input [through_pin $inst]] ne ""} {
      set net [$input getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return "[$net getName] (too deep)"
}

# Each chain is a dict: start and end port, flop count, clocks, the slices
# it passes, its synchroniser flops, its last flop and any fault.
proc trace_chains {block slice_chains} {
  set chains {}
  set starts [lmap bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set bterm
  }]
  foreach bterm [lsort -command {apply {{a b} {
    expr {[bus_index [$a getName]] - [bus_index [$b getName]]}}}} $starts] {
    set chain [dict create start [$bterm getName] end "" flops 0 clocks {} slices {} \
      syncs {} last "" fault "" members {}]
    set net [$bterm getNet]
    set visited [dict create]
    while 1 {
      set next [scan_successors $net]
      if {[llength $next] != 1} {
        set where [expr {$net eq "NULL" ? "an unconnected pin" : "net [$net getName]"}]
        dict set chain fault [expr {[llength $next] ? "forks at $where" : "stops at $where"}]
        break
      }
      lassign [lindex $next 0] kind object pin
      if {$kind eq "port"} {
        dict set chain end $object
        break
      }
      if {[dict exists $visited $object]} {
        dict set chain fault "loops at [$object getName]"
        break
      }
      dict set visited $object 1
      if {$kind eq "flop"} {
        dict incr chain flops
        dict lappend chain members $object
        dict lappend chain clocks [clock_root [[$object findITerm CLK] getNet]]
        set stage [sync_stage [$object getName]]
        if {$stage ne ""} {
          dict lappend chain syncs [$object getName]
        }
        dict set chain last [list [$object getName] $stage]
        set net [output_net $object]
      } else {
        if {![dict exists $slice_chains $pin]} {
          dict set chain fault "enters [$object getName]/$pin, which starts no chain in the slice"
          break
        }
        set inner [dict get $slice_chains $pin]
        dict incr chain flops [dict get $inner flops]
        dict lappend chain slices [list [$object getName] $pin]
        foreach clock [lsort -unique [dict get $inner clocks]] {
          set clock_pin [$object findITerm $clock]
          dict lappend chain clocks [expr {$clock_pin eq "NULL" ? "$clock (no pin)" : [clock_root [$clock_pin getNet]]}]
        }
        dict set chain last [dict get $inner last]
        if {[dict get $inner fault] ne ""} {
          dict set chain fault "in [$object getName]: [dict get $inner fault]"
          break
        }
        set exit [$object findITerm [dict get $inner end]]
        set net [expr {$exit eq "NULL" ? "NULL" : [$exit getNet]}]
      }
    }
    dict set chain clocks [lsort -unique [dict get $chain clocks]]
    lappend chains $chain
  }
  return $chains
}

# design
set block [load_design $::env(DEF) $design]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows [$block getRows]
if {![llength $rows]} {
  give_up "$::env(DEF) has no rows"
}
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set core [config_box CORE_AREA]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# slice figures for the top
# The slice goes into a second chip of the same database, which keeps the
# top as the current design.
if {$level eq "top"} {
  odb::dbChip_create [ord::get_db] $tech slice_view
  set slice_block [load_design $::env(SLICE_DEF) pcrf_slice -chip slice_view]
  set slice_cells [cell_area $slice_block]
  set slice_macros 0.0
  foreach inst [$slice_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set slice_macros [expr {$slice_macros + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set slice_chains [dict create]
  foreach chain [trace_chains $slice_block {}] {
    dict set slice_chains [dict get $chain start] $chain
  }
}

# outline
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
set row_count [llength [lsort -unique [lmap row $rows {lindex [$row getOrigin] 1}]]]
set row_box {}
foreach row $rows {
  set box [$row getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$row_box eq ""} {
    set row_box $corners
  }
  lassign $row_box x0 y0 x1 y1
  set row_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
if {$level eq "slice"} {
  set wanted [expr {128 * $row_height}]
  set config_die [config_box DIE_AREA]
  set config_height [expr {[lindex $config_die 3] - [lindex $config_die 1]}]
  set figure "[um $die_width] x [um $die_height] um, $row_count rows"
  set inset [expr {[lindex $row_box 1] - [$die yMin]}]
  set passed [expr {$die_height == $wanted && $config_height == $wanted && $row_count == 126 &&
                    $inset == $row_height}]
  if {!$passed} {
    append figure ", wanted a die of 128 rows ([um $wanted] um) in the DEF and the flow settings, with 126 rows one row in from its bottom and top"
  }
  report outline $passed $figure
} else {
  proc two_to_one {name x0 y0 x1 y1} {
    global site_width row_height
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set figure "$name [um $width] x [um $height] um"
    if {$width % $site_width || $height % $row_height} {
      return [list 0 "$figure, off the placement grid"]
    }
    set sites [expr {$width / $site_width}]
    set row_total [expr {$height / $row_height}]
    append figure " ($sites sites x $row_total rows)"
    if {$row_total != round(2.0 * $width / $row_height)} {
      return [list 0 "$figure, height is not twice the width"]
    }
    return [list 1 $figure]
  }
  set figures {}
  set passed 1
  foreach {name x0 y0 x1 y1} [list \
      die [$die xMin] [$die yMin] [$die xMax] [$die yMax] \
      "core in the flow settings" {*}$core \
      rows {*}$row_box] {
    lassign [two_to_one $name $x0 $y0 $x1 $y1] ok figure
    set passed [expr {$passed && $ok}]
    lappend figures $figure
  }
  report outline $passed [join $figures ", "]
}

# macros of the slice
if {$level eq "slice"} {
  set banks [dict create]
  set others {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [regexp {u_bank(\d)} [$inst getName] -> bank]} {
      dict set banks $bank $inst
    } else {
      lappend others [$inst getName]
    }
  }
  set complete [expr {[lsort [dict keys $banks]] eq {0 1 2 3} && ![llength $others]}]
  set figure "[dict size $banks] fakeregfile_128x64 ([join [lsort [dict keys $banks]] ", "])"
  if {[llength $others]} {
    append figure ", other macros [first_few $others]"
  }
  report macros $complete $figure

  if {$complete} {
    set wanted {0 MY 1 R0 2 MY 3 R0}
    set wrong {}
    set figures {}
    foreach {bank orientation} $wanted {
      set actual [[dict get $banks $bank] getOrient]
      lappend figures "bank $bank $actual"
      if {$actual ne $orientation} {
        lappend wrong "bank $bank is $actual, wanted $orientation"
      }
    }
    report macro_orientation [expr {![llength $wrong]}] \
      [expr {[llength $wrong] ? [join $wrong ", "] : [join $figures ", "]}]

    set order [lmap entry [lsort -integer -index 1 [lmap {bank inst} $banks {
      list $bank [[$inst getBBox] xMin]
    }]] {lindex $entry 0}]
    set overlap 0
    foreach bank {0 1 2} {
      set east [[[dict get $banks $bank] getBBox] xMax]
      set next [[[dict get $banks [expr {$bank + 1}]] getBBox] xMin]
      if {$east > $next} {
        set overlap 1
      }
    }
    set figure "west to east: banks [join $order ", "]"
    report macro_order [expr {$order eq {0 1 2 3} && !$overlap}] \
      [expr {$overlap ? "$figure, banks overlap" : $figure}]

    proc pin_edge {inst} {
      set low ""
      set high ""
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        if {$low eq "" || [$box xMin] < $low} {
          set low [$box xMin]
        }
        if {$high eq "" || [$box xMax] > $high} {
          set high [$box xMax]
        }
      }
      set box [$inst getBBox]
      set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
      return [expr {($low + $high) / 2.0 > $middle ? "east" : "west"}]
    }
    set figures {}
    set passed 1
    foreach {west east} {0 1 2 3} {
      set west_inst [dict get $banks $west]
      set east_inst [dict get $banks $east]
      set channel [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]
      set west_edge [pin_edge $west_inst]
      set east_edge [pin_edge $east_inst]
      set facing [expr {$west_edge eq "east" && $east_edge eq "west" && $channel > 0}]
      set passed [expr {$passed && $facing}]
      lappend figures "bank $west pins $west_edge, bank $east pins $east_edge, channel [um $channel] um"
    }
    report macro_pin_edges $passed [join $figures "; "]
  } else {
    foreach item {macro_orientation macro_order macro_pin_edges} {
      report $item 0 "not checked without the four bank macros"
    }
  }
}

# slice column of the top
if {$level eq "top"} {
  set slices [dict create]
  set strays {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pcrf_slice"} continue
    if {[regexp {^u_slice(\d)$} [$inst getName] -> index]} {
      dict set slices $index $inst
    } else {
      lappend strays [$inst getName]
    }
  }
  set complete [expr {[lsort [dict keys $slices]] eq {0 1 2 3 4 5 6 7} && ![llength $strays]}]
  if {$complete} {
    set columns [lsort -unique [lmap index {0 1 2 3 4 5 6 7} {
      [[dict get $slices $index] getBBox] xMin
    }]]
    set faults {}
    if {[llength $columns] > 1} {
      lappend faults "west edges at [join [lmap x $columns {um $x}] ", "] um"
    }
    for {set index 0} {$index < 7} {incr index} {
      set upper [[dict get $slices $index] getBBox]
      set lower [[dict get $slices [expr {$index + 1}]] getBBox]
      if {[$upper yMin] < [$lower yMax]} {
        lappend faults "u_slice$index is not north of u_slice[expr {$index + 1}]"
      }
    }
    set figure "u_slice0 to u_slice7 north to south, west edge at [um [lindex $columns 0]] um"
    report slices [expr {![llength $faults]}] \
      [expr {[llength $faults] ? [join $faults ", "] : $figure}]

    set row_origin [lindex $row_box 1]
    set offsets {}
    foreach index {0 1 2 3 4 5 6 7} {
      set offset [expr {([[[dict get $slices $index] getBBox] yMin] - $row_origin) % $row_height}]
      if {$offset} {
        lappend offsets "u_slice$index +[um $offset]"
      }
    }
    report slice_rows [expr {![llength $offsets]}] [expr {[llength $offsets] ?
      "origins off the row grid (um): [join $offsets ", "]" : "every slice starts on a row boundary"}]

    set channel_bottom [[[dict get $slices 4] getBBox] yMax]
    set channel_top [[[dict get $slices 3] getBBox] yMin]
    set channel [expr {$channel_top - $channel_bottom}]
    set column_box [[dict get $slices 0] getBBox]
    set channel_rows 0
    foreach row $rows {
      set box [$row getBBox]
      if {[$box yMin] >= $channel_bottom && [$box yMax] <= $channel_top &&
          [$box xMin] <= [$column_box xMin] && [$box xMax] >= [$column_box xMax]} {
        incr channel_rows
      }
    }
    set middle [expr {($core_y0 + $core_y1) / 2}]
    set figure "[um $channel] um between u_slice3 and u_slice4, $channel_rows rows across the column, centre [um [expr {($channel_top + $channel_bottom) / 2 - $middle}]] um from mid-height"
    report channel [expr {$channel >= 10 * $row_height && $channel_rows >= 10}] $figure
  } else {
    set figure "pcrf_slice instances: [lsort [lmap {index inst} $slices {$inst getName}]] [first_few $strays]"
    foreach item {slices slice_rows channel} {
      report $item 0 $figure
    }
  }
}

# pin sides
if {$level eq "slice"} {
  set rules {out_data* east * west}
} else {
  set rules {clk west rst_n west req_* west res_* west bnd_* east cfg_* north scan_* south}
}
set wrong {}
set counts [dict create west 0 east 0 north 0 south 0 none 0]
foreach bterm [signal_bterms $block] {
  set name [$bterm getName]
  set side [pin_side $bterm]
  dict incr counts $side
  set wanted ""
  foreach {pattern edge} $rules {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    lappend wrong "$name on $side has no side in the plan"
  } elseif {$side ne $wanted} {
    lappend wrong "$name on $side, wanted $wanted"
  }
}
set figure [join [lmap {side count} $counts {
  if {!$count} continue
  set text "$count $side"
}] ", "]
report pin_sides [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? "misplaced pins ([llength $wrong]): [first_few $wrong]" : $figure}]

# pin layers and lane order of the top
if {$level eq "top"} {
  set layers {west M4 east M4 north M5 south M5}
  set wrong {}
  foreach bterm [signal_bterms $block] {
    set side [pin_side $bterm]
    if {$side eq "none"} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne [dict get $layers $side]} {
          lappend wrong "[$bterm getName] on $layer"
        }
      }
    }
  }
  report pin_layers [expr {![llength $wrong]}] [expr {[llength $wrong] ?
    "pins off their layer ([llength $wrong]): [first_few $wrong]" : "west and east on M4, north and south on M5"}]

  set sixteenth [expr {$die_height / 16.0}]
  set wrong {}
  set checked 0
  foreach bterm [signal_bterms $block] {
    if {![regexp {^(bnd_src[012]|res_data)\[(\d+)\]$} [$bterm getName] -> bus bit]} continue
    incr checked
    set lane [expr {$bit / 32}]
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set high [expr {[$die yMax] - $lane * $sixteenth}]
    set low [expr {$high - $sixteenth}]
    if {$y < $low || $y > $high} {
      lappend wrong "[$bterm getName] at [um $y] um, lane $lane spans [um $low] to [um $high] um"
    }
  }
  set passed [expr {$checked == 2048 && ![llength $wrong]}]
  set figure "$checked bits of bnd_src0, bnd_src1, bnd_src2 and res_data, sixteenths of [um $sixteenth] um"
  if {$checked != 2048} {
    append figure ", wanted 2048"
  }
  if {[llength $wrong]} {
    append figure ", bits outside their lane ([llength $wrong]): [first_few $wrong]"
  }
  report lane_order $passed $figure
}

# utilisation
set own_cells [cell_area $block]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "pcrf_slice"} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {$level eq "slice"} {
  set utilisation [expr {100.0 * ($own_cells + $macro_area) / $core_area}]
  report utilisation 1 [format "%.1f%% (cells %s um2, macros %s um2, core %s um2)" \
    $utilisation [um2 $own_cells] [um2 $macro_area] [um2 $core_area]]
} else {
  set slice_count [llength [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pcrf_slice"} continue
    set inst
  }]]
  set cells [expr {$own_cells + $slice_count * $slice_cells}]
  set macros [expr {$macro_area + $slice_count * $slice_macros}]
  set utilisation [expr {100.0 * ($cells + $macros) / $core_area}]
  set figure [format "%.1f%% against 56%% (top cells %s um2, %d x slice cells %s um2, macros %s um2, core %s um2)" \
    $utilisation [um2 $own_cells] $slice_count [um2 $slice_cells] [um2 $macros] [um2 $core_area]]
  report utilisation [expr {abs($utilisation - 56.0) <= 3.0}] $figure
}

# room for the late change
# The late change added 50.7 um2 of cells; the room must hold 90 um2 at 60%.
if {$level eq "top"} {
  set column_west [expr {[dict size $slices] ? [[[lindex [dict values $slices] 0] getBBox] xMin] : [$die xMax]}]
  set middle [expr {($core_y0 + $core_y1) / 2}]
  set marked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$box xMax] > $column_west} continue
    if {[$box yMin] <= $middle && [$box yMax] >= $middle} {
      lappend marked $box
    }
  }
  if {![llength $marked]} {
    report late_change_room 0 "no placement blockage in the west band at mid-height"
  } else {
    set area 0.0
    set taken 0.0
    foreach box $marked {
      set area [expr {$area + double([$box getDX]) * [$box getDY]}]
      foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        set width [expr {min([$cell xMax], [$box xMax]) - max([$cell xMin], [$box xMin])}]
        set height [expr {min([$cell yMax], [$box yMax]) - max([$cell yMin], [$box yMin])}]
        if {$width > 0 && $height > 0} {
          set taken [expr {$taken + double($width) * $height}]
        }
      }
    }
    set free [expr {$area - $taken}]
    set inside {}
    foreach region [$block getRegions] {
      foreach boundary [$region getBoundaries] {
        foreach box $marked {
          if {[$boundary xMin] <= [$box xMin] && [$boundary xMax] >= [$box xMax] &&
              [$boundary yMin] <= [$box yMin] && [$boundary yMax] >= [$box yMax]} {
            lappend inside [$region getName]
          }
        }
      }
    }
    set boxes [join [lmap box $marked {
      set text "[um [$box getDX]] x [um [$box getDY]] um at ([um [$box xMin]], [um [$box yMin]])"
    }] ", "]
    set figure "free [um2 $free] of [um2 $area] um2, room for [um2 [expr {0.6 * $free}]] um2 of cells at 60%, $boxes"
    if {[llength $inside]} {
      append figure ", inside region [join [lsort -unique $inside] ", "]"
    }
    report late_change_room [expr {$free >= 150.0 * $dbu * $dbu}] $figure
  }
}

# routing layers
set wanted_max [expr {$level eq "slice" ? "M6" : "M7"}]
set low [dict get $config MIN_ROUTING_LAYER]
set high [dict get $config MAX_ROUTING_LAYER]
set faults {}
if {$low ni {M1 M2}} {
  lappend faults "MIN_ROUTING_LAYER is $low"
}
if {$high ne $wanted_max} {
  lappend faults "MAX_ROUTING_LAYER is $high, wanted $wanted_max"
}
set top_layer [$tech findLayer $wanted_max]
set wired 0
set above [dict create]
set highest ""
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layers [list [$decoder getLayer]]
    if {$opcode == $odb::dbWireDecoder_VIA} {
      lappend layers [[$decoder getVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend layers [[$decoder getTechVia] getTopLayer]
    }
    foreach layer $layers {
      set routing_level [$layer getRoutingLevel]
      if {$highest eq "" || $routing_level > [$highest getRoutingLevel]} {
        set highest $layer
      }
      if {$routing_level > [$top_layer getRoutingLevel]} {
        dict set above [$net getName] [$layer getName]
      }
    }
  }
}
set figure "flow settings $low to $high"
if {$wired} {
  append figure ", $wired routed nets up to [$highest getName]"
} else {
  append figure ", no routed wires in the DEF"
}
if {[dict size $above]} {
  lappend faults "nets above $wanted_max ([dict size $above]): [first_few [dict keys $above]]"
}
report routing_layers [expr {![llength $faults]}] \
  [expr {[llength $faults] ? "$figure, [join $faults ", "]" : $figure}]

# slvt share
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_standard $master] || [is_tap $master] || [is_fill $master]} continue
  incr total
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$total ? 100.0 * $slvt / $total : 100.0}]
report slvt_share [expr {$total && $share <= 25.0}] \
  [format "%.1f%% (%d of %d cells), limit 25%%" $share $slvt $total]

# taps
set taps [dict create]
set tap_count 0
foreach inst [$block getInsts] {
  if {[is_tap [$inst getMaster]]} {
    incr tap_count
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set bare {}
foreach row $rows {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    lappend bare [$row getName]
  }
}
report taps [expr {$tap_count && ![llength $bare]}] [expr {[llength $bare] ?
  "$tap_count taps, rows without one ([llength $bare] of [llength $rows]): [first_few $bare]" :
  "$tap_count taps, every one of [llength $rows] rows holds one"}]

# scan flops
set flops 0
set scan_flops {}
set plain {}
set sync_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} continue
  incr flops
  if {[sync_stage [$inst getName]] ne ""} {
    lappend sync_flops "[$inst getName] [$master getName]"
  } elseif {[string match SDFH* [$master getName]]} {
    lappend scan_flops $inst
  } else {
    lappend plain "[$inst getName] [$master getName]"
  }
}
set figure "$flops flops, [llength $scan_flops] SDFH, [llength $sync_flops] synchroniser stages"
if {[llength $plain]} {
  append figure ", flops without scan ([llength $plain]): [first_few $plain]"
}
report scan_flops [expr {$flops && ![llength $plain]}] $figure

# scan chains
set chains [trace_chains $block [expr {$level eq "top" ? $slice_chains : {}}]]
set wanted_chains [expr {$level eq "slice" ? 2 : 21}]
set on_chain [dict create]
foreach chain $chains {
  foreach member [dict get $chain members] {
    dict incr on_chain $member
  }
}
set stitched [dict size $on_chain]
set faults {}
if {[llength $chains] != $wanted_chains} {
  lappend faults "[llength $chains] scan_in pins, wanted $wanted_chains"
}
foreach chain $chains {
  set start [dict get $chain start]
  set index [bus_index $start]
  if {[dict get $chain fault] ne ""} {
    lappend faults "$start [dict get $chain fault]"
  } elseif {[dict get $chain end] ne "scan_out\[$index\]"} {
    lappend faults "$start ends at [dict get $chain end]"
  }
  if {$level eq "top"} {
    set crossed [lmap entry [dict get $chain slices] {lindex $entry 0}]
    set wanted [expr {$index < 16 ? "u_slice[expr {$index / 2}]" : ""}]
    if {$crossed ne $wanted} {
      lappend faults "$start passes [expr {[llength $crossed] ? [join $crossed ", "] : "no slice"}], wanted [expr {$wanted eq "" ? "none" : $wanted}]"
    }
  }
}
set unstitched [lmap inst $scan_flops {
  if {[dict exists $on_chain $inst]} continue
  $inst getName
}]
if {[llength $unstitched]} {
  lappend faults "scan flops on no chain ([llength $unstitched]): [first_few $unstitched]"
}
set repeated [lmap {inst count} $on_chain {
  if {$count < 2} continue
  $inst getName
}]
if {[llength $repeated]} {
  lappend faults "flops on two chains ([llength $repeated]): [first_few $repeated]"
}
if {!$stitched && [llength $scan_flops]} {
  set faults [list "not stitched, no flop of this level is on a chain"]
}
set figure "[llength $chains] chains from scan_in to scan_out, $stitched flops of this level on them"
report scan_chains [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [first_few $faults] : $figure}]

# chain length, clocks and synchronisers
# A broken chain is traced only up to the break, so these items cannot
# pass while one is broken.
set broken [lmap chain $chains {
  if {[dict get $chain fault] eq ""} continue
  bus_index [dict get $chain start]
}]
set untraced [expr {[llength $broken] ? "chain [join $broken ", "] broken, traced only to the break" : ""}]
if {!$stitched} {
  set untraced "not stitched"
}

set lengths [lmap chain $chains {dict get $chain flops}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set figure "[llength $chains] chains of $shortest to $longest flops, limit 1000 ([join $lengths " "])"
if {$untraced ne ""} {
  append figure ", $untraced"
}
report scan_chain_length [expr {$untraced eq "" && $longest <= 1000}] $figure

set faults {}
foreach chain $chains {
  set index [bus_index [dict get $chain start]]
  set clocks [dict get $chain clocks]
  set wanted [expr {$level eq "top" && $index == 20 ? "cfg_clk" : "clk"}]
  if {$clocks ne $wanted} {
    lappend faults "chain $index on [expr {[llength $clocks] ? [join $clocks ", "] : "no clock"}], wanted $wanted"
  }
}
if {$untraced ne ""} {
  lappend faults $untraced
}
set figure [expr {$level eq "top" ? "chains 0 to 19 on clk, chain 20 on cfg_clk" : "every chain on clk"}]
report scan_chain_clocks [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [first_few $faults] : $figure}]

set faults {}
foreach chain $chains {
  set index [bus_index [dict get $chain start]]
  foreach name [dict get $chain syncs] {
    lappend faults "$name on chain $index"
  }
  lassign [dict get $chain last] name stage
  if {$stage eq "first"} {
    lappend faults "chain $index ends on $name"
  }
}
if {$untraced ne ""} {
  lappend faults $untraced
}
set figure "[llength $sync_flops] synchroniser stages ([join [lsort -unique $sync_instances] ", "] in the RTL)"
report scan_synchronisers [expr {![llength $faults]}] \
  [expr {[llength $faults] ? "$figure, [first_few $faults]" : "$figure, none on a chain"}]

exit $failed
