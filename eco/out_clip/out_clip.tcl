source [file join [file dirname [info script]] .. .. flow settings.tcl]

set start_time [clock seconds]

# SESSION
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START_DB)
read_sdc $::env(SDC_FUNC)
set_wire_values
set_routing_rules
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc is_fill {master} {
  return [expr {[lsearch -exact $::fill_masters [$master getName]] >= 0}]
}

proc inst_xy {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {double($x + [$master getWidth] / 2) / $::dbu}] [expr {double($y + [$master getHeight] / 2) / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

set before [dict create]
foreach inst [$block getInsts] {
  if {![is_fill [$inst getMaster]]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}

remove_fillers
global_route -start_incremental

# PATCH
# The cones come from the patched netlist (eco/cone.py): new gates and registers, and for each of their pins a
# new net or the base nets that already carry that signal.
source $::env(ECO_CONE)

# The synchronizer's flops stay plain flops off the chains. The flag register joins a core_clk chain.
set scan_keep_out {u_cfg_cross.u_clip_sync.*}

# Synchronizer flops stand beside the synchronizer of out_valid (bit 0 of the status flags), the merge's
# other single-bit status, which takes the same crossing under the same bound.
set place_beside {u_cfg_cross.u_clip_sync.* {u_cfg_cross.u_flag_sync.meta?\[0?\]*} {u_cfg_cross.u_flag_sync.q?\[0?\]*}}

set scan_en_pins {}
set added {}
foreach entry $patch_cells {
  lassign $entry kind name master_name
  set scanned 0
  set kept_out 0
  foreach pattern $scan_keep_out {
    if {[string match $pattern $name]} {
      set kept_out 1
    }
  }
  if {$kind eq "register" && !$kept_out} {
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
      error "eco: no scan twin for $master_name"
    }
    set master_name SDFHx${drive}_ASAP7_75t_$vt
    set scanned 1
  }
  # New gates take their LVT twin. The flag's cone lies on a core path that the flow's repair would have
  # taken to LVT, and the timing ECO stage after this one repairs only ends that fail.
  if {$kind eq "gate" && [regsub {_ASAP7_75t_R$} $master_name {_ASAP7_75t_L} low_vt]} {
    set master_name $low_vt
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: $name is already in the database"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict set added $name [list $inst $kind $scanned]
}

# TARGET PLACES
# A base signal with many copies (a reset tree) says nothing about place, so only signals with a few copies
# count here.
proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_xy [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    }
  }
  return {}
}

set neighbours [dict create]
set new_net_pins [dict create]
foreach entry $patch_pins {
  lassign $entry name pin target
  if {[lindex $target 0] eq "new"} {
    dict lappend new_net_pins [lindex $target 1] $name
  }
}
# A new register is placed by its inputs alone. Its output may cross to another clock, as the flag does.
foreach entry $patch_pins {
  lassign $entry name pin target
  if {[lindex [dict get $added $name] 1] eq "register" && $pin eq "QN"} {
    continue
  }
  switch [lindex $target 0] {
    new {
      foreach other [dict get $new_net_pins [lindex $target 1]] {
        if {$other ne $name} {
          dict lappend neighbours $name [list cell $other]
        }
      }
    }
    base {
      if {[llength $target] <= 4} {
        set net [$block findNet [lindex $target 1]]
        if {$net eq "NULL"} {
          error "eco: no net [lindex $target 1] in the database"
        }
        set xy [driver_xy $net]
        if {$xy ne {}} {
          dict lappend neighbours $name [list fixed $xy]
        }
      }
    }
  }
}
foreach entry $patch_changed {
  lassign $entry register pin target
  set xy [inst_xy [find_inst $register]]
  foreach other [dict get $new_net_pins [lindex $target 1]] {
    dict lappend neighbours $other [list fixed $xy]
  }
}

set anchors {}
foreach pattern [lrange $place_beside 1 end] {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend anchors [inst_xy $inst]
      incr found
    }
  }
  if {$found != 1} {
    error "eco: $found instances match $pattern"
  }
}
set anchor_x 0.0
set anchor_y 0.0
foreach xy $anchors {
  set anchor_x [expr {$anchor_x + [lindex $xy 0] / [llength $anchors]}]
  set anchor_y [expr {$anchor_y + [lindex $xy 1] / [llength $anchors]}]
}

set places [dict create]
dict for {name info} $added {
  dict set places $name [list $anchor_x $anchor_y]
}

# A new register stands at the mean place of the base signals of its whole input cone, so that the cone's
# gates gather between those signals and the register rather than drift toward a single far input.
set driver_of [dict create]
set inputs_of [dict create]
foreach entry $patch_pins {
  lassign $entry name pin target
  set iterm [[[lindex [dict get $added $name] 0] getMaster] findMTerm $pin]
  if {[$iterm getIoType] eq "OUTPUT"} {
    dict set driver_of [lindex $target 1] $name
  } else {
    dict lappend inputs_of $name $target
  }
}
set fixed_registers {}
dict for {name info} $added {
  if {[lindex $info 1] ne "register" || [string match [lindex $place_beside 0] $name]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set seen [dict create]
  set queue [list $name]
  while {[llength $queue] > 0} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach target [dict get $inputs_of $cell] {
      switch [lindex $target 0] {
        new {
          if {[dict exists $driver_of [lindex $target 1]]} {
            set driver [dict get $driver_of [lindex $target 1]]
            if {[lindex [dict get $added $driver] 1] eq "gate" && ![dict exists $seen $driver]} {
              dict set seen $driver 1
              lappend queue $driver
            }
          }
        }
        base {
          if {[llength $target] <= 4} {
            set xy [driver_xy [$block findNet [lindex $target 1]]]
            if {$xy ne {}} {
              set sum_x [expr {$sum_x + [lindex $xy 0]}]
              set sum_y [expr {$sum_y + [lindex $xy 1]}]
              incr count
            }
          }
        }
      }
    }
  }
  if {$count > 0} {
    dict set places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    lappend fixed_registers $name
  }
}

# The gates then move, fifty times over, to the median place of their neighbours. The median keeps a single
# far input (the configuration load of the flag) from pulling a gate off the clip path.
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $values $middle]
  }
  return [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}]
}

for {set round 0} {$round < 50} {incr round} {
  dict for {name info} $added {
    if {[string match [lindex $place_beside 0] $name] || [lsearch -exact $fixed_registers $name] >= 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach neighbour [dict get $neighbours $name] {
      lassign $neighbour kind value
      set xy [expr {$kind eq "fixed" ? $value : [dict get $places $value]}]
      lappend xs [lindex $xy 0]
      lappend ys [lindex $xy 1]
    }
    if {[llength $xs] > 0} {
      dict set places $name [list [median $xs] [median $ys]]
    }
  }
}

# CONNECTIONS
# Of the base nets that carry a signal, the one whose driver stands nearest the new cell is used. A port's
# own net is taken only where no buffered copy exists, so that no port gains load.
proc nearest_net {names xy} {
  set best {}
  set best_distance 1e9
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name in the database"
    }
    set port_net [expr {[llength [$net getBTerms]] > 0}]
    set driver [driver_xy $net]
    if {$driver eq {}} {
      continue
    }
    set length [expr {[distance $driver $xy] + ($port_net ? 1e6 : 0)}]
    if {$length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  if {$best eq {}} {
    error "eco: none of the nets $names has a driver"
  }
  return $best
}

# A new flop takes the leaf of the nearest flop on an ungated leaf of its clock's tree, the leaf that the tree
# builder gave to that spot, so that its arrival lies among its neighbours' arrivals.
proc nearest_leaf {clock xy} {
  set best {}
  set best_distance 1e9
  foreach inst [$::block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential]} {
      continue
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL" || ![string match "clknet_leaf_*_$clock" [$net getName]]} {
      continue
    }
    set inst_distance [distance [inst_xy $inst] $xy]
    if {$inst_distance < $best_distance} {
      set best $net
      set best_distance $inst_distance
    }
  }
  if {$best eq {}} {
    error "eco: no leaf net of $clock"
  }
  return $best
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

set clock_leaves {}
set base_taken [dict create]
foreach entry $patch_pins {
  lassign $entry name pin target
  set inst [lindex [dict get $added $name] 0]
  set xy [dict get $places $name]
  switch [lindex $target 0] {
    new {
      set net [new_net [lindex $target 1]]
    }
    base {
      set net [nearest_net [lrange $target 1 end] $xy]
      dict set base_taken [$net getName] 1
    }
    clock {
      set net [nearest_leaf [lindex $target 1] $xy]
      lappend clock_leaves "$name [$net getName]"
    }
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

# CHANGED REGISTERS
set old_nets {}
foreach entry $patch_changed {
  lassign $entry register pin target
  set iterm [[find_inst $register] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [new_net [lindex $target 1]]
  lappend old_nets $old_net
  puts "eco changed: $register/$pin from [$old_net getName] to [lindex $target 1]"
}

# DEAD GATES
# Gates whose outputs no longer reach anything are removed, back from each changed register's old input.
set removed {}
set lost_load {}
set queue {}
foreach net $old_nets {
  lappend queue [$net getName]
}
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq {}} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" && [$master getType] ne "CORE_TIEHIGH" && [$master getType] ne "CORE_TIELOW"} {
    continue
  }
  set other_loads 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isOutputSignal]} {
          incr other_loads
        }
      }
    }
  }
  if {$other_loads > 0} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed "[$driver getName] [$master getName]"
  odb::dbInst_destroy $driver
  foreach input $inputs {
    lappend lost_load [$input getName]
    lappend queue [$input getName]
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# SCAN
# The flag register goes into the link of a core_clk chain that it lengthens least, and takes the scan enable
# of the nearest scan flop. The chain list follows.
proc scan_domain_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc chain_port {flop} {
  # back along SI through flops and buffers to the chain's scan_in port
  set inst $flop
  for {set step 0} {$step < 5000} {incr step} {
    set pin [expr {[string match SDFH* [[$inst getMaster] getName]] ? "SI" : "A"}]
    set net [[$inst findITerm $pin] getNet]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
        return $chain
      }
    }
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq {}} {
      error "eco: the chain through [$flop getName] has no driver at [$net getName]"
    }
    set inst $next
  }
  error "eco: no scan_in port behind [$flop getName]"
}

set chain_edits {}
dict for {name info} $added {
  lassign $info inst kind scanned
  if {!$scanned} {
    continue
  }
  set xy [dict get $places $name]
  set leaf [lindex [lsearch -inline -exact -index 0 $clock_leaves $name] 1]
  if {![regexp {^clknet_leaf_[0-9]+_(.+)$} $leaf -> clock_name]} {
    error "eco: $name is on $leaf, not a leaf of a clock tree"
  }
  set best {}
  set best_cost 1e9
  set nearest_se {}
  set nearest_se_distance 1e9
  foreach other [$block getInsts] {
    if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    set other_xy [inst_xy $other]
    if {[distance $other_xy $xy] < $nearest_se_distance} {
      set nearest_se $other
      set nearest_se_distance [distance $other_xy $xy]
    }
    if {![string match "clknet_leaf_*_$clock_name" [scan_domain_of $other]]} {
      continue
    }
    set si_net [[$other findITerm SI] getNet]
    set from {}
    foreach iterm [$si_net getITerms] {
      if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set from [$iterm getInst]
      }
    }
    if {$from eq {}} {
      continue
    }
    set from_xy [inst_xy $from]
    set cost [expr {[distance $from_xy $xy] + [distance $xy $other_xy] - [distance $from_xy $other_xy]}]
    if {$cost < $best_cost} {
      set best [list $from $other $si_net]
      set best_cost $cost
    }
  }
  if {$best eq {}} {
    error "eco: no $clock_name chain link for $name"
  }
  lassign $best from to si_net
  [$inst findITerm SE] connect [[$nearest_se findITerm SE] getNet]
  [$inst findITerm SI] connect $si_net
  [$to findITerm SI] disconnect
  [$to findITerm SI] connect [[$inst findITerm QN] getNet]
  set chain [chain_port $to]
  lappend chain_edits $chain
  dict set base_taken [$si_net getName] 1
  puts [format "eco scan: %s joins chain %d between %s and %s (%.1f um longer), scan enable from %s" \
    $name $chain [$from getName] [$to getName] $best_cost [[[$nearest_se findITerm SE] getNet] getName]]
}

# CHAIN LIST
set chains_in [open $::env(ECO_START_CHAINS)]
set chains_out [open $pnr_dir/scan_chains.txt w]
while {[gets $chains_in line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[string match "#*" [lindex $words 0]] || [llength $words] < 6} {
    puts $chains_out $line
    continue
  }
  set extra [llength [lsearch -all -exact $chain_edits [lindex $words 0]]]
  if {$extra > 0} {
    lset words 2 [expr {[lindex $words 2] + $extra}]
    lset words 5 [expr {[lindex $words 5] + $extra}]
  }
  puts $chains_out [join $words " "]
}
close $chains_in
close $chains_out

# PLACEMENT
# Every base cell is locked, so only the new cells move while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
dict for {name info} $added {
  set inst [lindex $info 0]
  lassign [dict get $places $name] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "eco: [llength $moved] base cells moved ([lrange $moved 0 4])"
}

# ROUTING
# Nets of new pins, and nets that lost a load to a removed gate, are routed again.
set touched [dict create]
dict for {name info} $added {
  foreach iterm [[lindex $info 0] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $lost_load {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach entry $patch_changed {
  set net [[[find_inst [lindex $entry 0]] findITerm [lindex $entry 1]] getNet]
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $report_dir/5_patch_drc.rpt -verbose 0
filler_placement $fill_masters
global_connect
check_placement -verbose

save_stage 5_patch

# SUMMARY
puts [format "eco: %d cells added, %d removed, 0 resized, %d base cells moved, wires of %d nets taken off and routed again" \
  [dict size $added] [llength $removed] [llength $moved] [dict size $touched]]
dict for {name info} $added {
  lassign $info inst kind scanned
  lassign [inst_xy $inst] x y
  puts [format "eco added: %s %s at (%.2f, %.2f)%s" $name [[$inst getMaster] getName] $x $y [expr {$scanned ? ", on a scan chain" : ""}]]
}
foreach entry $removed {
  puts "eco removed: $entry"
}
foreach entry $clock_leaves {
  puts "eco clock: $entry"
}
foreach name [lsort [dict keys $base_taken]] {
  puts "eco signal from the base: $name"
}
exec python3 $flow_dir/def_nets.py $::env(ECO_START_DEF) $pnr_dir/5_patch.def > $report_dir/5_patch_nets.txt
puts [lindex [split [exec cat $report_dir/5_patch_nets.txt] \n] 0]
puts [format "eco: run time %d s" [expr {[clock seconds] - $start_time}]]
