# Slack of the mixer's register groups on a final layout, at one corner in the functional mode.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set corner $::env(PATHS_CORNER)
set process [dict get [dict merge $::corners {typical TT}] $corner]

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
read_spef $::env(PATHS_SPEF)
read_sdc $::env(PATHS_SDC)

# GROUPS
# Each pattern names the registers that end a group; the D pins are the endpoints.
set groups {
  weight         u_mix.weight*
  ahead          u_mix.ahead_*
  offset         u_mix.offset*
  gain           u_mix.gain*
  run_index      u_mix.run_index*
  run_cosine     u_mix.run_cosine*
  run_high       u_mix.run_high*
  run_low        u_mix.run_low*
  restart_weight u_mix.restart_weight*
  restart_bank   u_mix.g_bank*weight_reg*
  restart_phase  u_mix.restart_phase*
  restart_resid  u_mix.restart_residue*
  residue        u_mix.residue*
  carries        u_mix.carries*
  step_triple    u_mix.step_triple*
  slot           u_mix.slot*
  b_data         u_mix.product_*
}
foreach {name pattern} $groups {
  set cells [get_cells $pattern]
  if {[llength $cells] == 0} {
    puts "FAIL group $name matches no register ($pattern)"
    continue
  }
  set data {}
  foreach pin [get_pins -of_objects $cells -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend data $pin
    }
  }
  set paths [find_timing_paths -to $data -path_delay max -group_path_count 1]
  set slack [get_property [lindex $paths 0] slack]
  puts [format "FIGURE mix_setup %-15s %4d registers  worst %8.1f ps" $name [llength $cells] $slack]
  report_checks -to $data -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $::env(PATHS_OUT)/$name.rpt
}
