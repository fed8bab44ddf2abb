source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set corner fast
set census_slack 20.0                       ;# ps: scan-in checks below this are counted

proc fail {message} {
  puts "FAIL $message"
  exit 1
}
foreach name {SCAN_HOLD_DB SCAN_HOLD_SPEF SDC_FUNC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name does not name a readable file"
  }
}

# SESSION
# One corner per session. Parasitics before the constraints, as in the sign-off run: the port budgets are
# taken from clock arrivals when the constraints are read.
read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs [dict get $::corners $corner]] $::macro_libs] {
  read_liberty $lib
}
read_db $::env(SCAN_HOLD_DB)
set ::clock_tree_built 1
read_spef $::env(SCAN_HOLD_SPEF)
read_sdc $::env(SDC_FUNC)

if {![info exists ::sta_cond_default_arcs_enabled]} {
  fail "the timer has no variable sta_cond_default_arcs_enabled"
}
if {!$::sta_cond_default_arcs_enabled} {
  fail "condition-default arcs are already off when the session starts"
}

# SCAN-IN PINS
set scan_in {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[get_property $pin lib_pin_name] eq "SI"} {
    lappend scan_in $pin
  }
}
if {[llength $scan_in] == 0} {
  fail "no register has a scan-in pin SI"
}
puts "[llength $scan_in] scan-in pins"

proc pin_of_path {path} {
  return [get_property $path endpoint]
}

# Hold check edges from the clock pin into a data pin: {cond disabled_constant disabled_cond_default delays}.
# An empty condition is the Liberty timing group without 'when', the condition-default arc.
proc hold_edges {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "hold"} {
        continue
      }
      set delays {}
      foreach arc [$edge timing_arcs] {
        lappend delays [$arc from_edge_name]/[$arc to_edge_name] [lmap delay [$edge arc_delays $arc] {expr {$delay * 1e12}}]
      }
      lappend found [list [$edge cond] [$edge is_disabled_constant] [$edge is_disabled_cond_default] $delays]
    }
    $edges finish
  }
  return $found
}

# WORST HOLD INTO A SCAN-IN PIN
set paths [find_timing_paths -path_delay min -to $scan_in -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  fail "no timed hold path ends at a scan-in pin"
}
set worst [lindex $paths 0]
set si [pin_of_path $worst]
set si_name [get_full_name $si]
set flop [get_property $si instance]
set flop_name [get_full_name $flop]
set start_name [get_full_name [get_property $worst startpoint]]
set slack [get_property $worst slack]
set margin [expr {[$worst margin] * 1e12}]
puts "worst scan-in hold: $start_name -> $si_name, cell [get_property $flop ref_name]"
report_checks -path_delay min -to $si -format full_clock_expanded -fields {input_pin net slew cap fanout} -digits 4
puts [format "FIGURE scan_in_hold_slack_ps %.4f" $slack]
puts [format "FIGURE scan_in_hold_library_time_ps %.4f" $margin]

# THE CHECK'S ARC
# Each Liberty hold_rising group of the pin is one edge; the timed ones are those neither constant nor
# condition-default disabled. The one whose value matches the path's library hold time is the check.
set timed_default 0
set timed_conditional 0
foreach edge [hold_edges $si] {
  lassign $edge cond constant cond_default delays
  set label [expr {$cond eq "" ? "no when (condition-default arc)" : "when $cond"}]
  set timed [expr {!$constant && !$cond_default}]
  set match ""
  foreach {transition values} $delays {
    foreach value $values {
      if {$timed && abs($value - $margin) < 0.001} {
        set match " <- the path's library hold time ($transition)"
      }
    }
  }
  puts "arc CLK -> SI hold_rising, $label: disabled by constant $constant, disabled as condition default $cond_default,\
    [join [lmap {transition values} $delays {format "%s %s ps" $transition [lmap value $values {format %.4f $value}]}] {, }]$match"
  if {$timed} {
    if {$cond eq ""} {
      incr timed_default
    } else {
      incr timed_conditional
    }
  }
}
if {$timed_default + $timed_conditional == 0} {
  fail "no hold edge into $si_name is timed, yet a path ends there"
}
puts "FIGURE scan_in_hold_timed_default_arcs $timed_default"
puts "FIGURE scan_in_hold_timed_conditional_arcs $timed_conditional"

# SCAN ENABLE
set se [get_pins -quiet $flop_name/SE]
if {[llength $se] == 0} {
  fail "$flop_name has no SE pin"
}
set se_value [sta::pin_sim_logic_value $se]
puts "case analysis at [get_full_name $se]: $se_value"
report_constant $se
if {$se_value ni {0 1}} {
  fail "[get_full_name $se] is not held constant in this mode ($se_value)"
}
puts "FIGURE scan_in_hold_se_constant $se_value"
set se_constant 0
set se_other 0
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[get_property $pin lib_pin_name] eq "SE"} {
    if {[sta::pin_sim_logic_value $pin] eq "0"} {
      incr se_constant
    } else {
      incr se_other
    }
  }
}
puts "FIGURE scan_enable_pins_at_0 $se_constant"
puts "FIGURE scan_enable_pins_not_0 $se_other"

# CENSUS
# Scan-in checks below the census slack, and the worst hold that does not end at a scan-in pin.
set low [find_timing_paths -path_delay min -to $scan_in -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $census_slack]
puts [format "FIGURE scan_in_hold_below_%.0f_ps %d" $census_slack [llength $low]]
set other_worst ""
foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {$census_slack + 100}]] {
  if {[get_property [pin_of_path $path] lib_pin_name] ne "SI"} {
    set other_worst $path
    break
  }
}
if {$other_worst eq ""} {
  fail "no hold path outside the scan-in pins below [expr {$census_slack + 100}] ps"
}
puts "worst hold not at a scan-in pin: [get_full_name [get_property $other_worst startpoint]] ->\
  [get_full_name [pin_of_path $other_worst]]"
puts [format "FIGURE hold_slack_not_scan_in_ps %.4f" [get_property $other_worst slack]]

# CONDITION-DEFAULT ARCS OFF
set ::sta_cond_default_arcs_enabled 0
foreach edge [hold_edges $si] {
  lassign $edge cond constant cond_default
  puts "with condition-default arcs off: CLK -> SI hold, [expr {$cond eq "" ? "no when" : "when $cond"}]:\
    disabled by constant $constant, disabled as condition default $cond_default"
}
set off [find_timing_paths -path_delay min -to $si -group_path_count 1 -endpoint_path_count 1]
puts "FIGURE scan_in_hold_paths_default_off [llength $off]"
if {[llength $off]} {
  puts [format "FIGURE scan_in_hold_slack_default_off_ps %.4f" [get_property [lindex $off 0] slack]]
} else {
  puts "with condition-default arcs off no hold check is timed at $si_name"
}
report_checks -path_delay min -to $si -digits 4
puts [format "FIGURE hold_slack_default_off_ps %.4f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay min -group_path_count 1 -endpoint_path_count 1 -format end -digits 4

# Back on: the check returns with the same slack.
set ::sta_cond_default_arcs_enabled 1
set again [find_timing_paths -path_delay min -to $si -group_path_count 1 -endpoint_path_count 1]
if {[llength $again] == 0} {
  fail "the check at $si_name does not return with condition-default arcs on again"
}
puts [format "FIGURE scan_in_hold_slack_default_on_again_ps %.4f" [get_property [lindex $again 0] slack]]
puts "SCAN-IN HOLD DONE"
