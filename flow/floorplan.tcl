source [file join [file dirname [info script]] settings.tcl]

# NETLIST AND CONSTRAINTS
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $top
read_sdc $::env(SDC_FUNC)
set_wire_values
set_dont_use [concat $dont_use_cells $repair_only_cells]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The die and core are fixed numbers (settings). The netlist's area is summed
# only to report the starting utilization against them and to stop when it no
# longer fits under the ceiling. With scan, each flop is counted at the size of
# the scan flop that replaces it. Taps are counted from the fixed rows.
set scan [expr {[info exists ::env(SCAN_STITCH)] && $::env(SCAN_STITCH)}]
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$scan && [regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    set area $twin_area
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
}
set tap [[ord::get_db] findMaster $tap_master]
set tap_master_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set taps [expr {($core_height / $row_height) * (ceil($core_width / $tap_distance) + 2)}]
set tap_area [expr {$taps * $tap_master_area}]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area + $tap_area) / $core_area}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "outline: %d cells of %.1f um2 (scan flops add %.1f), macros %.1f um2, taps about %.1f um2" \
  $cell_count $cell_area $scan_growth $macro_area $tap_area]
puts [format "outline: fixed core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um (%.1f um2)" \
  $core_width $core_height $core_area $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "outline: starting utilization %.1f%% of the fixed core (ceiling %.1f%%)" \
  [expr {100.0 * $utilization}] [expr {100.0 * $utilization_ceiling}]]
if {$utilization > $utilization_ceiling} {
  puts [format "Error: the netlist needs %.1f%% of the fixed core, above the %.1f%% ceiling; the outline is fixed at RTL freeze and is not moved by the flow" \
    [expr {100.0 * $utilization}] [expr {100.0 * $utilization_ceiling}]]
  exit 1
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# PINS
# Each bus lands in pin order. A band's group is centred on its half of the west
# edge with the forwarded clock in the middle, lane 0 to the north.
proc place_pin_row {ports edge layer centre pitch} {
  set count [llength $ports]
  set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach port $ports {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $::die_width $along] }
      north { set location [list $along $::die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc band_pins {band} {
  set lanes {}
  for {set lane 0} {$lane < 8} {incr lane} {
    set bits {}
    for {set bit 0} {$bit < 10} {incr bit} {
      lappend bits "adc_${band}_data\[[expr {10 * $lane + $bit}]\]"
    }
    lappend bits "adc_${band}_over\[$lane\]"
    lappend lanes $bits
  }
  # north to south: lanes 0 to 3, marker, clock, reset, lanes 4 to 7
  set ports [concat {*}[lrange $lanes 0 3] adc_${band}_marker fclk_$band rst_${band}_n {*}[lrange $lanes 4 7]]
  return [lreverse $ports]
}

set band_pitch 0.384
set band_centre(a) [expr {$core_y0 + 0.75 * $core_height}]
set band_centre(b) [expr {$core_y0 + 0.25 * $core_height}]
foreach band {a b} {
  place_pin_row [band_pins $band] west $pin_layer_west_east $band_centre($band) $band_pitch
}

set out_ports {}
for {set bit 0} {$bit < 48} {incr bit} {
  lappend out_ports "out_data\[$bit\]"
}
lappend out_ports out_valid out_marker
place_pin_row $out_ports east $pin_layer_west_east [expr {$core_y0 + 0.5 * $core_height}] 0.768

# North edge: core clock at the centre, the ring and scan ports to its west,
# since the snapshot RAMs take the north-east.
set scan_width [llength [get_ports scan_in*]]
set north_ports {}
for {set bit [expr {$scan_width - 1}]} {$bit >= 0} {incr bit -1} {
  lappend north_ports "scan_out\[$bit\]" "scan_in\[$bit\]"
}
lappend north_ports scan_en test_mode
foreach {name width} {ring_id 2 ring_in_data 8 ring_out_data 8} {
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend north_ports "$name\[$bit\]"
  }
}
lappend north_ports ring_in_valid ring_out_valid rst_ring_n ring_clk timebase_sync rst_core_n core_clk
set north_pitch 0.576
set north_row_centre [expr {$core_x0 + 0.5 * $core_width - ([llength $north_ports] - 1) * $north_pitch / 2.0}]
place_pin_row $north_ports north $pin_layer_north_south $north_row_centre $north_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place: $unplaced"
}

# MACROS
proc find_macro {masters pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0 && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one of $masters matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap {value grid} {
  return [expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}]
}

proc put_macro {inst x y orientation} {
  set x [snap $x $::macro_grid_x]
  set y [snap $y $::macro_grid_y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-36s %-20s at (%.3f, %.3f) %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# Elastic buffers: each band's pair is stacked east of its capture column,
# centred on the band's pins, RAM 0 (lanes 0 to 3) to the north. Pins face west
# to the capture and write logic.
foreach band {a b} {
  set upper [find_macro fakeregfile_32x46 "*u_ebuf_${band}*u_ram0*"]
  set lower [find_macro fakeregfile_32x46 "*u_ebuf_${band}*u_ram1*"]
  lassign [macro_size $upper] ram_width ram_height
  set x [expr {$core_x0 + $capture_channel}]
  set pitch [expr {ceil($ram_height / $macro_grid_y) * $macro_grid_y}]
  set y [snap [expr {$band_centre($band) - $pitch - $core_y0}] $macro_grid_y]
  put_macro $lower $x [expr {$core_y0 + $y}] R0
  put_macro $upper $x [expr {$core_y0 + $y + $pitch}] R0
}

# Delay RAMs stand midway along each band's path, on the band's centre line. The
# derivative's 128x64 RAM is 5.6 um taller and keeps the same centre.
foreach band {a b} {
  set inst [find_macro {fakeregfile_64x64 fakeregfile_128x64} "*u_delay_${band}*u_ram*"]
  lassign [macro_size $inst] ram_width ram_height
  set y [snap [expr {$band_centre($band) - $ram_height / 2 - $core_y0}] $macro_grid_y]
  put_macro $inst [expr {$core_x0 + 0.38 * $core_width}] [expr {$core_y0 + $y}] R0
}

# Snapshot RAMs line the north edge in the north-east corner, the last flush with
# the east edge. Channels between them stay wide enough for tapped rows.
set x $core_x1
for {set index 2} {$index >= 0} {incr index -1} {
  set inst [find_macro fakeregfile_128x64 "*u_snapshot*u_ram$index*"]
  lassign [macro_size $inst] ram_width ram_height
  set x [expr {$x - ceil($ram_width / $macro_grid_x) * $macro_grid_x}]
  set y [snap [expr {$core_height - $ram_height}] $macro_grid_y]
  put_macro $inst $x [expr {$core_y0 + $y}] R0
  set x [expr {$x - $capture_channel}]
}

# PIN EDGES
# The 128x64 RAM's supply bars end 24 nm from its pins, on the same tracks, so
# a pin reached from above shorts its neighbours on M5. An M5 obstruction along
# every RAM's pin edge makes the router leave the pins west on M4.
set pin_edge_layer [[[ord::get_db] getTech] findLayer M5]
foreach inst [$block getInsts] {
  if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  set depth [expr {int(0.4 * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    odb::dbObstruction_create $block $pin_edge_layer [expr {[$box xMax] - $depth}] [$box yMin] [$box xMax] [$box yMax]
  } else {
    odb::dbObstruction_create $block $pin_edge_layer [$box xMin] [$box yMin] [expr {[$box xMin] + $depth}] [$box yMax]
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# CAPTURE COLUMNS
# Each band's stage-1 flops are fenced into a column at the west edge, beside
# their pins, so that every lane sees the same short data path and clock.
foreach band {a b} {
  set members [get_cells -quiet $capture_pattern($band)]
  if {[llength $members] == 0} {
    error "no capture flops match $capture_pattern($band)"
  }
  set half [expr {([llength [band_pins $band]] * $band_pitch) / 2.0 + 2.0}]
  set y0 [expr {int(round(($band_centre($band) - $half) * $dbu))}]
  set y1 [expr {int(round(($band_centre($band) + $half) * $dbu))}]
  set x0 [expr {int(round($core_x0 * $dbu))}]
  set x1 [expr {int(round(($core_x0 + $capture_column_width) * $dbu))}]
  set region [odb::dbRegion_create $block capture_$band]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region capture_$band]
  foreach cell $members {
    $group addInst [$block findInst [get_full_name $cell]]
  }
  puts "capture column $band: [llength $members] flops matching $capture_pattern($band)"
}

# SCAN FLOPS
if {[info exists ::env(SCAN_STITCH)] && $::env(SCAN_STITCH)} {
  source $flow_dir/scan_swap.tcl
}

save_stage 1_floorplan
