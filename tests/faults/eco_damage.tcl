# deliberate test bug: a copy of the signed-off layout with a few paths swapped to slower or faster cells of
# the same outline, so that setup and hold fail at a handful of ends while the wires and the sign-off run's
# parasitics still fit it. The ECO stage is exercised on this copy and never on the signed-off layout.
source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]
source [file join $flow_dir modes.tcl]

set ::clock_tree_built 1
read_libraries
read_db $::env(DAMAGE_DB)
read_modes
set_wire_values
read_parasitics $::env(SPEF_SLOW) $::env(SPEF_FAST)
report_slack "intact" 0.0

proc end_slack {pin delay} {
  set worst 1e9
  foreach path [find_timing_paths -to $pin -path_delay $delay -sort_by_slack -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# The same cell at another threshold voltage has the same outline and pins.
proc swap_vt {inst vt} {
  set cell [get_property $inst ref_name]
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $cell -> base old] || $old eq $vt} {
    return 0
  }
  if {[llength [get_lib_cells -quiet */$base$vt]] == 0} {
    return 0
  }
  replace_cell $inst $base$vt
  puts "damage: [get_full_name $inst] $cell -> $base$vt"
  return 1
}

# SETUP
# The three worst setup ends of the core clock get RVT cells along their worst path, from the end backwards,
# until each is 20 ps short.
set swapped 0
set ends {}
foreach path [find_timing_paths -path_delay max -path_group core_clk -scenes slow -sort_by_slack -group_path_count 200 -endpoint_path_count 1] {
  set name [get_full_name [get_property $path endpoint]]
  if {[lsearch -exact $ends $name] < 0 && [llength $ends] < 3} {
    lappend ends $name
  }
}
foreach name $ends {
  set pin [get_pins $name]
  set path [lindex [find_timing_paths -to $pin -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0]
  set points [lreverse [get_property $path points]]
  foreach point $points {
    if {[end_slack $pin max] < -20} {
      break
    }
    set out [get_property $point pin]
    if {[get_property $out direction] ne "output" || [get_property $out is_port]} {
      continue
    }
    set inst [get_cells -of_objects $out]
    if {![get_property $inst is_sequential]} {
      incr swapped [swap_vt $inst R]
    }
  }
  puts [format "damage: setup end %s at %.1f ps" $name [end_slack $pin max]]
}

# HOLD
# The three worst hold ends at the fast corner whose path passes through logic get SLVT cells along it, the
# launching flop included.
proc logic_on {path} {
  foreach point [get_property $path points] {
    set out [get_property $point pin]
    if {[get_property $out direction] eq "output" && ![get_property $out is_port]
        && ![get_property [get_cells -of_objects $out] is_sequential]} {
      return 1
    }
  }
  return 0
}

set ends {}
foreach path [find_timing_paths -path_delay min -scenes fast -sort_by_slack -group_path_count 2000 -endpoint_path_count 1] {
  set name [get_full_name [get_property $path endpoint]]
  if {[lsearch -exact $ends $name] < 0 && [llength $ends] < 3 && [logic_on $path]} {
    lappend ends $name
  }
}
foreach name $ends {
  set pin [get_pins $name]
  set path [lindex [find_timing_paths -to $pin -path_delay min -scenes fast -sort_by_slack -group_path_count 1] 0]
  foreach point [get_property $path points] {
    set out [get_property $point pin]
    if {[get_property $out direction] eq "output" && ![get_property $out is_port]} {
      incr swapped [swap_vt [get_cells -of_objects $out] SL]
    }
  }
  # The capturing flop's clock buffer goes to RVT too where that is not yet enough.
  if {[end_slack $pin min] > -2} {
    set flop [get_cells -of_objects $pin]
    set clock_pin [get_pins -of_objects $flop -filter "is_register_clock==1"]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"] {
      incr swapped [swap_vt [get_cells -of_objects $driver] R]
    }
  }
  puts [format "damage: hold end %s at %.1f ps" $name [end_slack $pin min]]
}

puts "damage: $swapped cells swapped"
report_slack "damaged" 0.0
file mkdir $::env(DAMAGE_OUT)
write_db $::env(DAMAGE_OUT)/6_final.odb
write_def $::env(DAMAGE_OUT)/6_final.def
