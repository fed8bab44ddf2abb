set block [ord::get_db_block]
set db [ord::get_db]

# Reset synchronizers stay plain flops: scan must not clock a reset release.
set scan_keep_out {u_rst_*}

proc kept_out {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

# SWAP
# The two masters have different pins, so each flop is rebuilt under its own name and wired again. SI is
# joined to the D net until stitching, so the placer sees no extra net and no tie with thousands of loads.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[kept_out $name $scan_keep_out]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan swap: no scan twin for $master_name ($name)"
  }
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets D] eq "NULL" || [dict get $nets CLK] eq "NULL"} {
    error "scan swap: $name has an open D or CLK"
  }
  set group [$inst getGroup]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  [$scan_inst findITerm SI] connect [dict get $nets D]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  if {$status ne "NONE"} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

# Any other flop would be left off the chains.
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] && ![kept_out [$inst getName] $scan_keep_out]} {
    lappend unscanned "[$inst getName] ($master_name)"
  }
}
puts "scan: $swapped flops swapped to SDFH, $kept reset synchronizer flops kept"
if {[llength $unscanned] > 0} {
  error "scan swap: [llength $unscanned] flops without a scan twin, such as [lindex $unscanned 0]"
}
