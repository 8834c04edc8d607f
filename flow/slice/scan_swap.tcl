# scan flop swap
# Every DFFHQN becomes the SDFH of the same drive and flavour, with its
# scan enable on the scan_en port. Scan inputs stay open until the chains
# are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# instances that stay plain flops, as glob patterns; a caller such as the
# top sets ::scan_keep_plain for its synchronisers
set keep_plain {}
if {[info exists ::scan_keep_plain]} {
  set keep_plain $::scan_keep_plain
}
proc kept_plain {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} continue
  if {[kept_plain [$inst getName] $keep_plain]} continue

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![kept_plain [$inst getName] $keep_plain]} {
    incr plain
  }
}
puts "scan swap: $swapped flops swapped, $plain plain flops left"
if {$plain} {
  error "scan swap: $plain flops have no scan twin"
}
