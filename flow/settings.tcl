# DESIGN
# The product's top module (loughrea_brc or loughrea_brc_d128), from make
set top $::env(TOP)
set flow_dir [file dirname [file normalize [info script]]]
set pnr_dir [file normalize $::env(PNR_DIR)]
set report_dir $pnr_dir/reports
file mkdir $pnr_dir $report_dir

set_thread_count $::env(THREADS)

# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_tags {L R SL}
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
  lappend macro_libs $platform/lib/NLDM/$master.lib
}

# Slow and fast corners. The macros only have a typical view, which serves both
# corners. The constraints derate it by 10%.
proc corner_libs {process} {
  set dir $::platform/lib/NLDM
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] name release
      lappend libs $dir/asap7sc7p5t_${name}_${vt}_${process}_nldm_$release.lib.gz
    }
    lappend libs $dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  return $libs
}
set corners {slow SS fast FF}

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set fill_masters {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}

# Fractional drives, DFFHQx4 (no scan twin) and scan flops stay out of sizing.
# SLVT is freed only for timing repair after the clock tree.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set repair_only_cells {*_ASAP7_75t_SL}

# FLOORPLAN
# The outline is fixed at RTL freeze (derivation in the plan, section Size and
# outline): 52% starting utilization of the frozen netlist with scan flops,
# taps and macros, 1.4 times wider than tall, on the macro grid.
set core_width 170.208
set core_height 123.120
# A later netlist (repair, ECO, derivative) must still fit the fixed core.
# Above this starting utilization placement and repair lose the room that
# closure at 52% used, so the floorplan stops instead of moving the die.
set utilization_ceiling 0.56
set core_margin 2.16                        ;# die edge to core, a multiple of rows and M4 tracks
set row_height 0.270
set macro_grid_x 0.432                      ;# sites and M3/M5 tracks
set macro_grid_y 2.160                      ;# rows and M4 tracks
set macro_halo 2.0
set tap_distance 25
set pin_layer_west_east M4
set pin_layer_north_south M5

# Channel west of the elastic-buffer RAMs, for the capture column and the write
# logic. Row pieces under 14 um beside a macro get no taps, so it stays wider.
set capture_channel 16.2
set capture_column_width 4.32

# Capture flops of each band (brc_rx stage 1)
set capture_pattern(a) {u_rx_a?cap_*}
set capture_pattern(b) {u_rx_b?cap_*}

# POWER
set supply_net VDD
set ground_net VSS

# PLACEMENT
set place_density 0.62

# A memory clock gate drives its register file's 25 fF clock pin directly. The ICGx1 of the RTL's wrapper
# gave 388 ps of slew there at SS, over the 320 ps limit, so the layout takes a stronger gate.
set memory_gate_master ICGx4_ASAP7_75t_L

# CLOCK TREE
set cts_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_max_skew 50

# Levels above its leaf at which a register file's clock gate takes its buffer, by the clock that the gate
# was on. The ring's snapshot reads have a whole 10 ns cycle, and their gates stand 23 to 32 um from the
# nearest ring leaf, so they go one level higher, where they arrive with the ring's registers. On the core
# clock the read address paths into the register files use the gate's own delay.
set macro_gate_levels {ring_clk 2}
set setup_margin 0
set hold_margin 10
set slvt_limit 0.25

# ROUTING
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set max_clock_layer M7
set routing_adjustment 0.25

# SESSION HELPERS
proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  define_corners {*}[dict keys $::corners]
  dict for {corner process} $::corners {
    foreach lib [concat [corner_libs $process] $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Wire values. The platform's clock estimate (51 ohm/um) is far above M5's, so
# the tree is estimated on M5. M8 and M9 carry no resistance in the platform,
# which stops the drop analysis.
proc set_wire_values {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc set_routing_rules {} {
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::min_clock_layer-$::max_clock_layer
  set_global_routing_layer_adjustment $::min_signal_layer-$::max_signal_layer $::routing_adjustment
}


proc open_stage {name} {
  read_libraries
  read_db $::pnr_dir/$name.odb
  read_sdc $::env(SDC_FUNC)
  set_wire_values
  set_routing_rules
  set_dont_use [concat $::dont_use_cells $::repair_only_cells]
}

# SLVT is freed for timing repair only and held to its share of instances.
proc repair_with_slvt {} {
  # A first pass on LVT and RVT alone, then SLVT only on the paths that still fail, because a repair with
  # SLVT free from the start resizes most cells of the design, met paths included.
  # Hold repair runs with SLVT barred too, because the setup repair inside it otherwise resizes the whole
  # design again: with the macros' 50 ps hold it added 3,945 buffers and swapped 18,752 cells.
  repair_timing -setup -setup_margin $::setup_margin
  repair_timing -hold -hold_margin $::hold_margin
  unset_dont_use $::repair_only_cells
  repair_timing -setup -setup_margin $::setup_margin -few_cells
  set_dont_use $::repair_only_cells
  repair_timing -hold -hold_margin $::hold_margin

  if {[slvt_share] > $::slvt_limit} {
    repair_timing -recover_power 100
  }
  if {[slvt_share] > $::slvt_limit} {
    error "SLVT cells above [expr {100 * $::slvt_limit}]% of instances"
  }
}

proc slvt_share {} {
  set slvt 0
  set instances 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr instances
    if {[string match $::repair_only_cells [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  puts [format "SLVT cells: %d of %d instances (%.1f%%)" $slvt $instances [expr {100.0 * $slvt / $instances}]]
  return [expr {double($slvt) / $instances}]
}

proc save_stage {name} {
  write_db $::pnr_dir/$name.odb
  write_def $::pnr_dir/$name.def
  write_sdc -no_timestamp $::pnr_dir/$name.sdc
}

proc report_stage {name} {
  set path $::report_dir/$name.rpt
  set channel [open $path w]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach corner [dict keys $::corners] {
      set paths [find_timing_paths -path_group $clock_name -corner $corner -sort_by_slack -group_path_count 1]
      set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "unconstrained"}]
      set line [format "%-10s %-5s worst setup slack %s" $clock_name $corner $slack]
      puts $channel $line
      puts "$name: $line"
    }
  }
  close $channel
  report_worst_slack -max >> $path
  report_worst_slack -min >> $path
  report_tns >> $path
  report_design_area >> $path
  report_design_area
}
