# Worst slacks by path group and by port, for the hand-off constraints and the views check.

# SESSION
# One corner a session. The SPEF is read again after the constraints, because a load set after parasitics
# is timed wrongly until they are read once more.
proc open_final {corner database spef sdc} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat [corner_libs [dict get $::corners $corner]] $::macro_libs] {
    read_liberty $lib
  }
  read_db $database
  set ::clock_tree_built 1
  read_spef $spef
  puts "CONSTRAINTS BEGIN $sdc"
  read_sdc $sdc
  puts "CONSTRAINTS END"
  read_spef $spef
}

# SLACKS
# "none" where no path is timed.
proc worst_slack {paths} {
  set worst none
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc group_slacks {} {
  set found {}
  foreach group [lsort [sta::path_group_names]] {
    foreach {side delay} {setup max hold min} {
      set paths [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1 -sort_by_slack]
      dict set found $group $side [worst_slack $paths]
    }
  }
  return $found
}

proc port_slacks {ports} {
  set found {}
  foreach port $ports {
    set object [get_ports $port]
    set toward [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
    foreach {side delay} {setup max hold min} {
      set paths [find_timing_paths $toward $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      dict set found $port $side [worst_slack $paths]
    }
  }
  return $found
}

proc all_port_names {} {
  lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]
}

# One line a group or port: name, setup and hold slack, separated by tabs
proc write_slacks {path values} {
  set channel [open $path w]
  dict for {name slacks} $values {
    puts $channel [join [list $name [dict get $slacks setup] [dict get $slacks hold]] "\t"]
  }
  close $channel
}

proc read_slacks {path} {
  set channel [open $path]
  set values {}
  foreach line [split [string trimright [read $channel] "\n"] "\n"] {
    lassign [split $line "\t"] name setup hold
    dict set values $name [dict create setup $setup hold $hold]
  }
  close $channel
  return $values
}
