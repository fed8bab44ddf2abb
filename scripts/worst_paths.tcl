# Worst paths of the final layout by kind, at one corner and mode, from the sign-off run's parasitics.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set corner $::env(PATHS_CORNER)
set process [dict get [dict merge $::corners {typical TT}] $corner]
set out_dir $::env(PATHS_OUT)
file mkdir $out_dir

# SESSION
read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs $process] $::macro_libs] {
  read_liberty $lib
}
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
# Parasitics before the constraints: the port budgets are taken from clock arrivals when the constraints
# are read, and must see the extracted wires, as in the sign-off run.
read_spef $::env(PATHS_SPEF)
read_sdc $::env(PATHS_SDC)

# GROUPS
set macros [get_cells -hierarchical -filter "ref_name=~fakeregfile_*"]
set macro_inputs [get_pins -of_objects $macros -filter "direction==input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction==output"]
set flop_clocks [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock==1"]
set flop_data {}
set scan_data {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[get_property $pin lib_pin_name] eq "SI"} {
    lappend scan_data $pin
  } else {
    lappend flop_data $pin
  }
}
set loop [get_cells u_resampler_*.u_phase.frac*]
if {[llength $macros] != 9 || [llength $flop_data] == 0 || [llength $scan_data] == 0 || [llength $loop] == 0} {
  puts "Error: expected 9 macros, register and scan inputs and the accumulator registers; found [llength $macros], [llength $flop_data], [llength $scan_data], [llength $loop]"
  exit 1
}

set groups [dict create]
dict set groups register [list -from $flop_clocks -through [all_registers -edge_triggered -output_pins] -to $flop_data]
dict set groups scan [list -from $flop_clocks -to $scan_data]
dict set groups macro_read [list -through $macro_outputs]
dict set groups macro_write [list -to $macro_inputs]
dict set groups input_port [list -from [all_inputs -no_clocks]]
dict set groups output_port [list -to [all_outputs]]
set loop_data {}
foreach pin [get_pins -of_objects $loop -filter "direction==input"] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend loop_data $pin
  }
}
dict set groups loop [list -from $loop -to $loop_data]
dict set groups all {}

# An ECO's new cells, by name patterns
if {[info exists ::env(PATHS_THROUGH)] && $::env(PATHS_THROUGH) ne ""} {
  set new_pins [get_pins -quiet -of_objects [get_cells -quiet $::env(PATHS_THROUGH)]]
  if {[llength $new_pins] == 0} {
    puts "Error: no cell matches $::env(PATHS_THROUGH)"
    exit 1
  }
  dict set groups new_logic [list -through $new_pins]
}

# REPORTS
# One JSON report per group and side, five paths with distinct ends; the crossings are picked out of the
# register and port groups afterwards by their clocks.
foreach side {max min} {
  dict for {name filter} $groups {
    set file $out_dir/${name}_$side.json
    report_checks -path_delay $side -group_path_count 40 -endpoint_path_count 1 -format json {*}$filter > $file
    report_checks -path_delay $side -group_path_count 2 -endpoint_path_count 1 -format full_clock_expanded \
      -fields {input_pin fanout} -digits 1 {*}$filter > $out_dir/${name}_$side.rpt
  }
}
# ENDPOINT CENSUS
# With PATHS_ENDPOINTS set to a slack in ps, every endpoint below it in setup or hold, its worst path each, for a
# timing budget.
if {[info exists ::env(PATHS_ENDPOINTS)] && $::env(PATHS_ENDPOINTS) ne ""} {
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      set from_name [get_name $from]
      set to_name [get_name $to]
      if {$from_name ne $to_name} {
        report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format json -from $from -to $to \
          > $out_dir/crossing_${from_name}_${to_name}_max.json
      }
    }
  }
  foreach side {max min} {
    report_checks -path_delay $side -group_path_count 200000 -endpoint_path_count 1 -slack_max $::env(PATHS_ENDPOINTS) \
      -format json \
      > $out_dir/endpoints_$side.json
  }
}

puts "worst paths: $corner, reports in $out_dir"
