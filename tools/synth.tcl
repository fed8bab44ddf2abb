set top      $env(SYNTH_TOP)
set out_dir  $env(SYNTH_OUT)
set reports  $out_dir/reports
file mkdir $reports

# LIBRARIES
# LVT is read first and sets the units (ps, fF). The macros' views are in ns, so they come last.
# Scan flops, flops without a scan twin and RVT flops are barred, so that every register is an LVT DFFHQN
# that the scan swap can replace. DFFASRHQNx1 stays for the reset synchronizers, which are not scanned.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4_* DFFLQ* DHL* DLL*
  DFF*_ASAP7_75t_R
}
read_liberty -dont_use $dont_use $env(SYNTH_LIBS)
read_lef $env(SYNTH_LEFS)
flow_source $env(SYNTH_RC)
set_thread_count $env(SYNTH_THREADS)

# SOURCES
read_rtl -top $top -include $env(SYNTH_INCLUDE) -ignore_assertions $env(SYNTH_RTL)

# REGISTERS
# Every register of the RTL keeps its own cell, name and polarity, so that the register-level checks pair
# them one to one. Constant and equal registers would otherwise be joined or removed.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# Units are kept only to name their cells; optimisation still crosses their borders.
set_keep_hierarchy -all -across

# Reset synchronizers and level synchronizers keep hard borders. Without them the reset's test bypass was
# merged into downstream gates, and the raw asynchronous reset reached datapath logic.
set_keep_hierarchy -ports brc_reset_sync brc_sync

# TIE CELLS
# A tie cell for each constant output, so that stitching can take scan_out away from its own.
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# CONSTRAINTS
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# CLOCK GATES
# The gates are instantiated by hand. A gate whose enable is constant would be removed, so all are held.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# SYNTHESIS
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# NETLIST
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv

# EQUIVALENCE REFERENCE
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# REPORTS
report_results > $reports/results.txt
report_cell_usage > $reports/cells_by_module.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 -format end > $reports/setup_ends.txt
report_checks -path_count 5 > $reports/setup_paths.txt
report_check_types -violators > $reports/electrical.txt
report_self_check > $reports/self_check.txt

# CELLS BY UNIT
# Cells are named by the path of their unit, so the count goes by the first level of the name.
foreach cell [get_cells *] {
  set unit [lindex [split [get_full_name $cell] {./}] 0]
  if {![string match u_* $unit]} {
    set unit (top)
  }
  if {![info exists unit_cells($unit)]} {
    set unit_cells($unit) 0
    set unit_flops($unit) 0
    set unit_area($unit) 0.0
  }
  incr unit_cells($unit)
  if {[string match {*DFF*} [get_property $cell ref_name]]} {
    incr unit_flops($unit)
  }
  set unit_area($unit) [expr {$unit_area($unit) + [get_property $cell area]}]
}
set channel [open $reports/cells_by_unit.txt w]
puts $channel [format "%-20s %8s %8s %10s" unit cells flops area_um2]
foreach unit [lsort [array names unit_cells]] {
  puts $channel [format "%-20s %8d %8d %10.1f" $unit $unit_cells($unit) $unit_flops($unit) $unit_area($unit)]
}
close $channel

# FLOPS BY CLOCK
# Registers behind clock gates count with their master clock.
set channel [open $reports/flops_by_clock.txt w]
foreach clock {core_clk fclk_a fclk_b ring_clk} {
  set flops [lsearch -all -inline -glob [lmap cell [all_registers -clock $clock -cells] {get_property $cell ref_name}] DFF*]
  puts $channel [format "%-10s %6d" $clock [llength $flops]]
}
close $channel
