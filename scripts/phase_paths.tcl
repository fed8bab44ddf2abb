# Slack of the phase accumulators' register groups on a final layout, at one corner in the functional mode.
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
set groups {}
foreach band {a b} {
  set unit u_resampler_$band.u_phase
  lappend groups \
    ${band}_frac          $unit.frac\\\[* \
    ${band}_carry         $unit.carry\$* \
    ${band}_residue       $unit.residue\\\[* \
    ${band}_residue_wrap  $unit.residue_inc_wrap\\\[* \
    ${band}_residue_limit $unit.residue_limit\\\[* \
    ${band}_start_frac    $unit.start_frac\\\[* \
    ${band}_start_late    $unit.start_late\$* \
    ${band}_start_base    $unit.start_base\\\[* \
    ${band}_base          $unit.base\\\[* \
    ${band}_go            $unit.go\$*
}
foreach {name pattern} $groups {
  set cells [get_cells $pattern]
  if {[llength $cells] == 0} {
    puts "NONE group $name matches no register ($pattern)"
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
  puts [format "FIGURE phase_setup %-18s %4d registers  worst %8.1f ps" $name [llength $cells] $slack]
  report_checks -to $data -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $::env(PATHS_OUT)/$name.rpt
}

# STARTING POINTS
# Paths that begin at the start flag's register, which reach the staging requests.
foreach band {a b} {
  set cells [get_cells u_resampler_$band.u_phase.start_late\$*]
  if {[llength $cells] == 0} {
    puts "NONE start_late of band $band"
    continue
  }
  set paths [find_timing_paths -from $cells -path_delay max -group_path_count 1]
  set slack [get_property [lindex $paths 0] slack]
  puts [format "FIGURE phase_setup %-18s from start_late  worst %8.1f ps" ${band}_from_start_late $slack]
  report_checks -from $cells -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $::env(PATHS_OUT)/${band}_from_start_late.rpt
}
