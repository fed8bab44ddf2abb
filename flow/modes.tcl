# Both modes at both corners in one session. The functional scenes are the corners of read_libraries, so the
# mode is named before the first SDC is read, and the shift mode gets scenes of its own.
proc read_modes {} {
  set_mode func
  read_sdc $::env(SDC_FUNC)
  read_sdc -mode shift $::env(SDC_SHIFT)
  dict for {corner process} $::corners {
    define_scene shift_$corner -mode shift -liberty [concat [corner_libs $process] $::macro_libs]
  }
  set ::scenes {}
  dict for {corner process} $::corners {
    lappend ::scenes $corner shift_$corner
  }
}

# With each corner's file read into its own scenes, setup at SS and hold at FF came within 0.11 ps of the
# sign-off run's on the signed-off layout.
proc read_parasitics {slow fast} {
  foreach {corner file} [list slow $slow fast $fast] {
    read_spef -corner $corner $file
    read_spef -corner shift_$corner $file
  }
}

# Ends below a limit in any scene, with their worst slack
proc failing_ends {delay limit} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack >= $limit} {
      continue
    }
    set name [get_full_name [get_property $path endpoint]]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
      dict set ends $name $slack
    }
  }
  return $ends
}

proc slack_text {paths} {
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Worst setup and hold slack of each clock in each scene, and the ends below the limit
proc report_slack {label limit} {
  foreach scene $::scenes {
    set mode [expr {[string match shift_* $scene] ? "shift" : "func"}]
    set corner [string map {shift_ {}} $scene]
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      set setup [find_timing_paths -path_group $clock -scenes $scene -path_delay max -sort_by_slack -group_path_count 1]
      set hold [find_timing_paths -path_group $clock -scenes $scene -path_delay min -sort_by_slack -group_path_count 1]
      puts [format "%s: %-5s %-4s %-8s setup %8s hold %6s" $label $mode $corner $clock \
        [slack_text $setup] [slack_text $hold]]
    }
  }
  # A session without clocks or constraints would pass every end.
  if {[llength [all_clocks]] == 0 || [worst_slack -max] > 1e5 || [worst_slack -min] > 1e5} {
    error "$label: timing is not constrained"
  }
  set setup_ends [failing_ends max $limit]
  set hold_ends [failing_ends min $limit]
  puts [format "%s: %d setup ends and %d hold ends below %.0f ps, worst setup %.1f ps, worst hold %.1f ps" \
    $label [dict size $setup_ends] [dict size $hold_ends] $limit [worst_slack -max] [worst_slack -min]]
  return [list $setup_ends $hold_ends]
}
