source [file join [file dirname [info script]] settings.tcl]

set start_time [clock seconds]

# SESSION
# The start database is a kept copy of a routed layout, and every output goes to this stage's own folder.
set ::clock_tree_built 1
read_libraries
read_db $::env(TRIAL_START)
read_sdc $::env(SDC_FUNC)
set_wire_values
set_routing_rules
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Parasitics of an older layout lack the islands' tie nets and would time the spares' neighbours without wires.
foreach {corner file} [list slow $::env(SPEF_SLOW) fast $::env(SPEF_FAST)] {
  if {[catch {exec grep -q -m 1 {spare_0_0_lo} $file}]} {
    error "metal trial: $file has no spare tie nets, so it is not this layout's"
  }
  read_spef -corner $corner $file
}

# LAYOUT AS IT STANDS
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
write_def $report_dir/6_final_start.def

# CHOICE OF NETS
# A net qualifies when a register of the domain drives it, it reaches one to four standard cells and no
# data pin of another register, its slack is wide at both corners and every path through it ends in the
# same domain. Synchronizer stages are left out by name too, because a path into one from another domain
# is false and never shows. The setup floor is 100 ps at the core clock's period and scales with the period.
set domains {core_clk fclk_a fclk_b ring_clk}
set core_period [get_property [get_clocks core_clk] period]
set hold_floor 20.0
set max_loads 4
set register_masters {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Islands whose two inverters are still tied and open, with the first inverter's centre
proc free_islands {taken} {
  set found [dict create]
  for {set column 0} {$column < 8} {incr column} {
    for {set row 0} {$row < 5} {incr row} {
      set island spare_${column}_${row}
      if {[lsearch -exact $taken $island] >= 0} {
        continue
      }
      set ready 1
      foreach suffix {inv_0 inv_1} {
        set inst [$::block findInst ${island}_$suffix]
        if {$inst eq "NULL"} {
          set ready 0
          continue
        }
        set tie [[$inst findITerm A] getNet]
        if {$tie eq "NULL" || [$tie getName] ne "${island}_lo" || [[$inst findITerm Y] getNet] ne "NULL"} {
          set ready 0
        }
      }
      if {$ready} {
        dict set found $island [centre [$::block findInst ${island}_inv_0]]
      }
    }
  }
  return $found
}

proc stays_in_domain {pin domain} {
  set paths [find_timing_paths -through $pin -path_delay max -group_path_count 200 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 0
  }
  foreach path $paths {
    if {[get_name [get_property $path endpoint_clock]] ne $domain} {
      return 0
    }
  }
  return 1
}

set choices {}
set taken {}
foreach domain $domains {
  set period [get_property [get_clocks $domain] period]
  set setup_floor [expr {100.0 * $period / $core_period}]
  set islands [free_islands $taken]
  set candidates {}
  foreach pin [all_registers -clock $domain -output_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set driver [$iterm getInst]
    set net [$iterm getNet]
    if {[string match spare_* [$driver getName]] || [[$driver getMaster] isBlock] || $net eq "NULL"} {
      continue
    }
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    set usable [expr {![string match -nocase *sync* [$driver getName]]}]
    foreach other [$net getITerms] {
      if {$other eq $iterm} {
        continue
      }
      set load [$other getInst]
      set master [[$load getMaster] getName]
      if {[$other isOutputSignal] || [[$load getMaster] isBlock] || [string match spare_* [$load getName]]
          || [string match -nocase *sync* [$load getName]]
          || ([regexp $register_masters $master] && [[$other getMTerm] getName] ne "SI")} {
        set usable 0
        break
      }
      lappend loads $other
    }
    if {!$usable || [llength $loads] == 0 || [llength $loads] > $max_loads} {
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup <= $setup_floor || $hold <= $hold_floor} {
      continue
    }
    lassign [centre $driver] x y
    set nearest {}
    dict for {island place} $islands {
      set near [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      if {$nearest eq {} || $near < [lindex $nearest 0]} {
        set nearest [list $near $island]
      }
    }
    lappend candidates [list {*}$nearest [$net getName] $pin $net $iterm $loads $setup $hold]
  }

  # nearest first, then by name
  set chosen {}
  foreach candidate [lsort -real -index 0 [lsort -index 2 $candidates]] {
    if {[stays_in_domain [lindex $candidate 3] $domain]} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq {}} {
    error "metal trial: none of [llength $candidates] nets of $domain qualifies"
  }
  lassign $chosen near island name pin net iterm loads setup hold
  set load_names [lmap load $loads {string cat [[$load getInst] getName] / [[$load getMTerm] getName]}]
  puts [format "metal trial choice: %s net %s driver %s/%s loads %s island %s distance %.2f um setup %.1f ps (floor %.1f) hold %.1f ps, %d candidates" \
    $domain $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [join $load_names " "] $island $near \
    $setup $setup_floor $hold [llength $candidates]]
  lappend choices [list $domain $net $loads $island]
  lappend taken $island
}

# EDITS
# The spares and their tie nets are do-not-touch, which blocks every new connection, so each is released
# for its edit and held again after it.
global_route -start_incremental

set touched [dict create]
foreach choice $choices {
  lassign $choice domain net loads island
  set first [$block findInst ${island}_inv_0]
  set second [$block findInst ${island}_inv_1]
  set tie [$block findNet ${island}_lo]
  set middle [odb::dbNet_create $block trial_${domain}_mid]
  set output [odb::dbNet_create $block trial_${domain}_out]
  foreach new [list $middle $output] {
    $new setSigType SIGNAL
  }
  foreach inst [list $first $second] {
    $inst setDoNotTouch 0
  }
  $tie setDoNotTouch 0

  [$first findITerm A] disconnect
  [$second findITerm A] disconnect
  [$first findITerm A] connect $net
  [$first findITerm Y] connect $middle
  [$second findITerm A] connect $middle
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$second findITerm Y] connect $output
  if {[llength [$net getITerms]] != 2 || [llength [$middle getITerms]] != 2
      || [llength [$output getITerms]] != [llength $loads] + 1} {
    error "metal trial: the $domain edit left [$net getName] with [llength [$net getITerms]] pins"
  }

  foreach inst [list $first $second] {
    $inst setDoNotTouch 1
  }
  $tie setDoNotTouch 1
  foreach item [list $net $middle $output $tie] {
    dict set touched [$item getName] $item
  }
  puts "metal trial edit: $domain [$net getName] -> [$first getName] -> [$middle getName] -> [$second getName] -> [$output getName] ([llength $loads] loads)"
}

# The tie net's wire still reaches the cut pins, which would short them to the new nets.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# ROUTE
file delete $report_dir/6_final_drc.rpt
global_route -end_incremental
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $report_dir/6_final_drc.rpt -verbose 0
global_connect
check_placement -verbose

# FINAL VIEWS
save_stage 6_final
write_verilog $pnr_dir/6_final.v
write_verilog -include_pwr_gnd $pnr_dir/6_final_pg.v

set gds_files [lmap vt $vt_tags {string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
exec klayout -zz \
  -rd def=$pnr_dir/6_final.def \
  -rd out=$pnr_dir/6_final.gds \
  -rd top=$top \
  -rd tech=$platform/KLayout/asap7.lyt \
  -rd lefs=[join [concat [list $tech_lef] $cell_lefs $macro_lefs]] \
  -rd gds=[join $gds_files] \
  -rd allow_empty=fake.* \
  -r $flow_dir/merge_gds.py >@ stdout 2>@ stderr

# CELLS AGAINST THE START
set failures {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    lappend failures "cell $name added"
  } elseif {[dict get $before $name] ne $now} {
    lappend failures "cell $name was [dict get $before $name], is $now"
    incr changed_cells
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  lappend failures "[dict size $before] cells at the start, [llength [$block getInsts]] now"
}
puts "metal trial cells: $changed_cells of [dict size $before] changed master, place or orientation"

# WIRES AGAINST THE START
# Wiring is compared net by net, and each changed net's route elements by layer. A via counts on its cut
# layer (VIA12 on V1), so M1 shows only wires and patches drawn on M1 itself.
set via_cut [dict create]
foreach via [concat [$tech getVias] [$block getVias]] {
  dict set via_cut [$via getName] [[[$via getBottomLayer] getUpperLayer] getName]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Route elements of the named nets, and the whole text of the special nets
proc def_routes {path names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set routes [dict create]
  set special {}
  set section {}
  set net {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    switch -regexp -- $line {
      {^SPECIALNETS } { set section special; continue }
      {^NETS } { set section nets; continue }
      {^END (SPECIAL)?NETS} { set section {}; continue }
    }
    if {$section eq "special"} {
      append special $line \n
    } elseif {$section eq "nets"} {
      set text [string trim $line]
      if {[regexp {^- (\S+)} $text -> raw]} {
        set net [plain $raw]
        if {[dict exists $wanted $net]} {
          dict set routes $net {}
        }
      } elseif {[dict exists $wanted $net] && [regexp {^(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW) (.*?)(?: ;)?$} $text -> element]} {
        dict set routes $net $element 1
      }
    }
  }
  close $channel
  return [list $routes $special]
}

proc element_layers {element} {
  set layers {}
  regsub {RECT.*$} $element {} wire
  if {[string match *RECT* $element] || [regexp -all {\(} $wire] >= 2} {
    lappend layers [lindex $element 0]
  }
  if {[dict exists $::via_cut [lindex $element end]]} {
    lappend layers [dict get $::via_cut [lindex $element end]]
  }
  return $layers
}

proc changed_layers {name} {
  set was [expr {[dict exists $::routes_before $name] ? [dict get $::routes_before $name] : {}}]
  set now [expr {[dict exists $::routes_after $name] ? [dict get $::routes_after $name] : {}}]
  set layers {}
  foreach {one other} [list $was $now $now $was] {
    foreach element [dict keys $one] {
      if {![dict exists $other $element]} {
        lappend layers {*}[element_layers $element]
      }
    }
  }
  return [lsort -unique $layers]
}

exec python3 $flow_dir/def_nets.py $report_dir/6_final_start.def $pnr_dir/6_final.def > $report_dir/6_final_nets.txt
set lines [split [string trim [exec cat $report_dir/6_final_nets.txt]] \n]
set summary [lindex $lines 0]
regexp {(\d+) nets with other wires, (\d+) new, (\d+) gone} $summary -> rewired added gone
set expected [lmap name [dict keys $touched] {plain $name}]
set ours {}
set others {}
foreach line [lrange $lines 1 end] {
  regexp {(\S+)$} $line -> raw
  if {[lsearch -exact $expected [plain $raw]] >= 0} {
    lappend ours [plain $raw]
  } else {
    lappend others [plain $raw]
  }
}
if {$added != 2 * [llength $choices] || $gone != 0} {
  lappend failures "$added nets new and $gone gone, [expr {2 * [llength $choices]}] new expected"
}

lassign [def_routes $report_dir/6_final_start.def [concat $expected $others]] routes_before special_before
lassign [def_routes $pnr_dir/6_final.def [concat $expected $others]] routes_after special_after
if {$special_before ne $special_after} {
  lappend failures "the special nets' wiring differs from the start"
}

set touched_layers {}
foreach name $expected {
  lappend touched_layers {*}[changed_layers $name]
}
set other_layers [dict create]
foreach name $others {
  foreach layer [changed_layers $name] {
    dict incr other_layers $layer
  }
}
foreach name [concat $expected $others] {
  if {[lsearch -exact [changed_layers $name] M1] >= 0} {
    lappend failures "net $name has new or lost wiring on M1"
  }
}

puts "metal trial wiring: $summary"
puts [format "metal trial wiring: %d touched nets rewired (%d changed, %d new), layers %s" \
  [expr {[llength $ours] + $added}] [llength $ours] $added [join [lsort -unique $touched_layers] " "]]
if {[llength $others] == 0} {
  puts "metal trial wiring: no other net changed"
} else {
  # The router moves wires of neighbouring nets to clear its own violations, so these are reported, not failed.
  set by_layer [join [lmap layer [lsort [dict keys $other_layers]] {string cat $layer " " [dict get $other_layers $layer]}] ", "]
  puts "metal trial wiring: [llength $others] other nets rewired by the router, nets by layer: $by_layer"
  foreach name $others {
    puts "metal trial other net: $name [changed_layers $name]"
  }
}

set violations [expr {[file exists $report_dir/6_final_drc.rpt] ? [regexp -all -line {^\s*violation type} [exec cat $report_dir/6_final_drc.rpt]] : 0}]
puts "metal trial route: $violations violations after detailed routing"
if {$violations > 0} {
  lappend failures "$violations routing violations"
}

puts [format "metal trial: run time %d s" [expr {[clock seconds] - $start_time}]]
foreach failure $failures {
  puts "metal trial FAIL: $failure"
}
if {[llength $failures] > 0} {
  error "metal trial: [llength $failures] failures"
}
puts "metal trial: PASS, [llength $choices] nets moved onto spare inverter pairs"
