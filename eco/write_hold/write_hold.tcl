source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]

set start_time [clock seconds]

# SESSION
# The start is release 3.1's routed database as the base build left it. Every output goes to this build.
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START_DB)
read_sdc $::env(SDC_FUNC)
set_wire_values
set_routing_rules
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
file mkdir $report_dir

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
write_def $report_dir/6_final_start.def

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {one other} {
  lassign [centre $one] x1 y1
  lassign [centre $other] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Net on a pin of the base netlist, with the cell's master checked so that a rebuilt base cannot shift it
proc base_net {reference master} {
  lassign [split $reference /] name pin
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "write hold: no cell $name in the start database"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "write hold: $name is [[$inst getMaster] getName], not $master"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "write hold: $reference has no net"
  }
  return $net
}

# BASE NETS
# Each is named by the pin that drives it. The write decode feeds the field clock gates through four AND
# gates on write_now, and the CONTROL gate through the first of them only.
set source [dict create \
  control_request_n [base_net {u_ring.control[0]$_SDFF_PP0_/QN} SDFHx1_ASAP7_75t_L] \
  acknowledge       [base_net u_cfg_cross.u_ack_sync._04_/Y INVx1_ASAP7_75t_R] \
  write_now         [base_net u_ring._1075_/Y INVx1_ASAP7_75t_R] \
  write_now_n       [base_net u_ring._1071_/Y OR5x1_ASAP7_75t_R] \
  address_high_zero [base_net u_ring._1077_/Y AND4x1_ASAP7_75t_R] \
  address_mid_zero  [base_net u_ring._1072_/Y AND3x1_ASAP7_75t_R] \
  address_7_4_zero  [base_net u_ring._1074_/Y AND2x2_ASAP7_75t_R] \
  address_1         [base_net u_ring._1084_/Y INVx1_ASAP7_75t_R] \
  address_2         [base_net u_ring._1078_/Y INVx1_ASAP7_75t_R] \
  address_3_n       [base_net {u_ring.write_address[3]$_SDFFE_PP0P_/QN} SDFHx1_ASAP7_75t_L] \
  address_4_n       [base_net {u_ring.write_address[4]$_SDFFE_PP0P_/QN} SDFHx1_ASAP7_75t_L] \
  control_gate_enable [base_net u_ring._1083_/Y AO32x1_ASAP7_75t_R] \
  data_2_or_reset   [base_net u_ring._1470_/Y OR2x2_ASAP7_75t_R] \
  status_read       [base_net u_ring._1209_/Y AND2x2_ASAP7_75t_R] \
  status_entry_zero [base_net u_ring._1168_/Y AND2x2_ASAP7_75t_R] \
  read_14_next      [base_net u_ring._1435_/Y AO221x1_ASAP7_75t_R] \
]

# Loads that leave their base net for a new one
set moved_loads [dict create \
  field_enable   {u_ring._1076_/B u_ring._1103_/A u_ring._1107_/C u_ring._1112_/A} \
  control_decode {u_ring._1083_/A1} \
  read_bit       {{u_ring.read_data[14]$_SDFFE_PP0P_/D}} \
]
dict for {gate loads} $moved_loads {
  foreach load $loads {
    lassign [split $load /] name pin
    if {[$block findInst $name] eq "NULL"} {
      error "write hold: no cell $name for a moved load"
    }
  }
}
if {[[[$block findInst u_ring._1083_] findITerm A1] getNet] ne [[[$block findInst u_ring._1076_] findITerm Y] getNet]} {
  error "write hold: the CONTROL gate's enable no longer comes from the first write decode gate"
}

# SPARE GATES
# name, spare cell, input pins and their nets. A net is a base net above, another gate's output, or the
# island's tie (lo, hi). Each gate's output is a new net eco_write_hold_<name>.
set gates {
  window         spare_4_3_nor2_0  {A control_request_n B acknowledge}
  field_enable   spare_4_2_nor2_0  {A write_now_n B window}
  control_decode spare_4_2_ao21_0  {A1 write_now A2 address_7_4_zero B lo}
  low_bits       spare_4_2_ao22_0  {A1 address_2 A2 hi B1 address_1 B2 hi}
  high_bits      spare_4_2_xnor2_0 {A address_3_n B address_4_n}
  mid_bits       spare_4_2_xor2_0  {A address_3_n B low_bits}
  field_range    spare_4_2_nand2_0 {A high_bits B mid_bits}
  field_low      spare_4_2_nand2_1 {A field_range B address_mid_zero}
  field_high     spare_4_3_nand2_0 {A address_high_zero B write_now}
  field_write    spare_4_2_nor2_1  {A field_low B field_high}
  drop           spare_4_3_nand2_1 {A field_write B window}
  flag_next      spare_4_3_ao22_0  {A1 flag A2 drop B1 control_gate_enable B2 data_2_or_reset}
  flag_d         spare_4_3_inv_1   {A flag_next}
  status_entry   spare_4_3_inv_0   {A status_entry_zero}
  status_bit     spare_4_3_nor2_1  {A status_entry B flag}
  read_bit       spare_4_3_ao21_0  {A1 status_read A2 status_bit B read_14_next}
}
set flag_cell spare_4_3_sdff_0

# The islands' record gives each spare's master.
set spare_master [dict create]
set channel [open $::env(ECO_SPARES)]
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || [llength $line] < 3} {
    continue
  }
  dict set spare_master [lindex $line 1] [lindex $line 2]
}
close $channel

# FLAG FLIP-FLOP, ITS CLOCK LEAF AND ITS PLACE IN THE RING CHAIN
# The leaf is the ring_clk leaf whose buffer is nearest. The flop goes between two consecutive flops of the
# ring chain that hang on that same leaf, the pair nearest to it, so that the shift path sees no new skew.
set flop [$block findInst $flag_cell]
set leaf {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_ring_clk$} [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set near [distance [$iterm getInst] $flop]
      if {$leaf eq {} || $near < [lindex $leaf 0]} {
        set leaf [list $near $net [$iterm getInst]]
      }
    }
  }
}
lassign $leaf leaf_distance leaf_net leaf_buffer

set splice {}
foreach iterm [$leaf_net getITerms] {
  set previous [$iterm getInst]
  if {[$iterm isOutputSignal] || ![string match SDFH* [[$previous getMaster] getName]]} {
    continue
  }
  set chain_net [[$previous findITerm QN] getNet]
  foreach load [$chain_net getITerms] {
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "SI" || [[[$next findITerm CLK] getNet] getName] ne [$leaf_net getName]} {
      continue
    }
    set near [expr {[distance $previous $flop] + [distance $flop $next]}]
    if {$splice eq {} || $near < [lindex $splice 0]} {
      set splice [list $near $previous $next $chain_net $load]
    }
  }
}
if {$splice eq {}} {
  error "write hold: no two chained flops on [$leaf_net getName]"
}
lassign $splice splice_distance previous next chain_net next_si
set scan_enable [[$previous findITerm SE] getNet]
puts [format "write hold flop: %s on %s (buffer %s, %.1f um), chain between %s and %s (%.1f um), scan enable %s" \
  $flag_cell [$leaf_net getName] [$leaf_buffer getName] $leaf_distance [$previous getName] [$next getName] \
  $splice_distance [$scan_enable getName]]

# EDITS
# Spares and their tie nets are do-not-touch, so each is released for its edit and held again after it.
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

set output [dict create]
foreach {name cell pins} $gates {
  set net [odb::dbNet_create $block eco_write_hold_$name]
  $net setSigType SIGNAL
  dict set output $name $net
}
set flag_net [odb::dbNet_create $block eco_write_hold_flag]
$flag_net setSigType SIGNAL
dict set output flag $flag_net

set used {}
set held [dict create]
foreach {name cell pins} [concat $gates [list flag $flag_cell {}]] {
  set inst [$block findInst $cell]
  if {$inst eq "NULL" || ![dict exists $spare_master $cell] || [[$inst getMaster] getName] ne [dict get $spare_master $cell]} {
    error "write hold: $cell is not a spare of the record"
  }
  regexp {^(spare_\d+_\d+)_} $cell -> island
  set low [$block findNet ${island}_lo]
  set high [$block findNet ${island}_hi]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
      error "write hold: $cell/[[$iterm getMTerm] getName] is not on its island's tie"
    }
  }
  dict set held $cell [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $low setDoNotTouch 0
  $high setDoNotTouch 0
  touch $low

  foreach {pin from} $pins {
    set iterm [$inst findITerm $pin]
    if {$from eq "lo"} {
      continue
    }
    $iterm disconnect
    if {$from eq "hi"} {
      $iterm connect $high
      touch $high
    } elseif {[dict exists $output $from]} {
      $iterm connect [dict get $output $from]
    } else {
      $iterm connect [dict get $source $from]
      touch [dict get $source $from]
    }
  }
  lappend used [list $name $cell $island]
}

foreach {name cell pins} $gates {
  set inst [$block findInst $cell]
  [$inst findITerm Y] connect [dict get $output $name]
  touch [dict get $output $name]
}

dict for {name loads} $moved_loads {
  foreach load $loads {
    lassign [split $load /] inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $output $name]
  }
}

foreach {pin net} [list CLK $leaf_net D [dict get $output flag_d] SE $scan_enable SI $chain_net] {
  set iterm [$flop findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  touch $net
}
[$flop findITerm QN] connect $flag_net
$next_si disconnect
$next_si connect $flag_net
touch $flag_net

foreach entry $used {
  set cell [lindex $entry 1]
  [$block findInst $cell] setDoNotTouch [dict get $held $cell]
}
foreach entry $used {
  set island [lindex $entry 2]
  [$block findNet ${island}_lo] setDoNotTouch 1
  [$block findNet ${island}_hi] setDoNotTouch 1
}

# Every new net has one driver and a load, and no spare input is left open.
dict for {name net} $output {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1 || [llength [$net getITerms]] < 2} {
    error "write hold: [$net getName] has $drivers drivers and [llength [$net getITerms]] pins"
  }
}

# CONNECTIONS AND DISTANCES
# Distance from each used spare to every cell of the base that it is joined to, centre to centre
foreach entry $used {
  lassign $entry name cell island
  set inst [$block findInst $cell]
  set farthest 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set far [distance $inst [$other getInst]]
      if {$far > $farthest} {
        set farthest $far
      }
    }
  }
  puts [format "write hold spare: %-14s %-18s %-22s island %s, farthest connection %.1f um" $name $cell \
    [[$inst getMaster] getName] $island $farthest]
}

# Wires of the touched nets, the ties included: a tie's old wire still reaches the cut pins.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "write hold edit: [llength $used] spares used, [dict size $touched] nets touched"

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

# SCAN CHAINS
# The ring chain grows by the flag flop, which inverts like every other.
set chains_in [open $::env(ECO_START_CHAINS)]
set chains_out [open $pnr_dir/scan_chains.txt w]
set grown 0
while {[gets $chains_in line] >= 0} {
  if {![string match #* $line] && [lindex $line 1] eq "ring_clk"} {
    set line [lreplace $line 2 2 [expr {[lindex $line 2] + 1}]]
    set line [lreplace $line 5 5 [expr {[lindex $line 5] + 1}]]
    incr grown
  }
  puts $chains_out [join $line " "]
}
close $chains_in
close $chains_out
if {$grown != 1} {
  error "write hold: $grown ring chains in $::env(ECO_START_CHAINS), one expected"
}

# USED SPARES
set list_out [open $pnr_dir/spares_used.txt w]
foreach entry $used {
  puts $list_out [lindex $entry 1]
}
close $list_out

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
puts "write hold cells: $changed_cells of [dict size $before] changed master, place or orientation"

# WIRES AGAINST THE START
# A via counts on its cut layer (VIA12 on V1), so M1 shows only wires and patches drawn on M1 itself.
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
if {![regexp {(\d+) nets with other wires, (\d+) new, (\d+) gone} $summary -> rewired added gone]} {
  error "write hold: no summary line in $report_dir/6_final_nets.txt"
}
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
if {$added != [dict size $output] || $gone != 0} {
  lappend failures "$added nets new and $gone gone, [dict size $output] new expected"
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

puts "write hold wiring: $summary"
puts [format "write hold wiring: %d touched nets rewired (%d existing, %d new), layers %s" \
  [expr {[llength $ours] + $added}] [llength $ours] $added [join [lsort -unique $touched_layers] " "]]
if {[llength $others] == 0} {
  puts "write hold wiring: no other net changed"
} else {
  # The router moves wires of neighbouring nets to clear its own violations, so these are reported, not failed.
  set by_layer [join [lmap layer [lsort [dict keys $other_layers]] {string cat $layer " " [dict get $other_layers $layer]}] ", "]
  puts "write hold wiring: [llength $others] other nets rewired by the router, nets by layer: $by_layer"
  foreach name $others {
    puts "write hold other net: $name [changed_layers $name]"
  }
}

set violations [expr {[file exists $report_dir/6_final_drc.rpt] ? [regexp -all -line {^\s*violation type} [exec cat $report_dir/6_final_drc.rpt]] : 0}]
puts "write hold route: $violations violations after detailed routing"
if {$violations > 0} {
  lappend failures "$violations routing violations"
}

puts [format "write hold: run time %d s" [expr {[clock seconds] - $start_time}]]
foreach failure $failures {
  puts "write hold FAIL: $failure"
}
if {[llength $failures] > 0} {
  error "write hold: [llength $failures] failures"
}
puts "write hold: PASS, [llength $used] spares used"
