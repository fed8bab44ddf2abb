source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

# SESSION
# One corner (TRIAL_CORNER, SS or FF) with the trial's sign-off parasitics
set process $::env(TRIAL_CORNER)
foreach name {TRIAL_DB TRIAL_SPEF SDC_FUNC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL $name does not name a readable file"
    exit 1
  }
}
read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs $process] $::macro_libs] {
  read_liberty $lib
}
read_db $::env(TRIAL_DB)
set ::clock_tree_built 1
read_spef $::env(TRIAL_SPEF)
read_sdc $::env(SDC_FUNC)

# INVERTER PAIRS
set block [ord::get_db_block]
set pairs 0
foreach net [$block getNets] {
  if {![regexp {^trial_(.+)_mid$} [$net getName] -> domain]} {
    continue
  }
  set first ""
  set second ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set first [[$iterm getInst] getName]
    } else {
      set second [[$iterm getInst] getName]
    }
  }
  if {$first eq "" || $second eq ""} {
    puts "FAIL [$net getName] does not join two inverters"
    exit 1
  }
  set pin_in [get_pins $first/A]
  set pin_out [get_pins $second/Y]
  set rise [expr {[get_property $pin_out arrival_max_rise] - [get_property $pin_in arrival_max_rise]}]
  set fall [expr {[get_property $pin_out arrival_max_fall] - [get_property $pin_in arrival_max_fall]}]
  set setup [get_property [lindex [find_timing_paths -through $pin_out -path_delay max -group_path_count 1] 0] slack]
  set hold [get_property [lindex [find_timing_paths -through $pin_out -path_delay min -group_path_count 1] 0] slack]
  puts [format "FIGURE trial_pair_%s_%s_delay_ps %.1f (rise %.1f, fall %.1f), %s to %s" $process $domain [expr {max($rise, $fall)}] $rise $fall $first $second]
  puts [format "FIGURE trial_pair_%s_%s_setup_slack_ps %.1f" $process $domain $setup]
  puts [format "FIGURE trial_pair_%s_%s_hold_slack_ps %.1f" $process $domain $hold]
  incr pairs
}
if {$pairs == 0} {
  puts "FAIL no trial inverter pair in the layout"
  exit 1
}
puts "TRIAL PAIRS: $pairs timed at $process"
