# Earliest and latest clock pins of one clock, with the leaf that drives each and the gate above it.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set corner $::env(SPREAD_CORNER)
set clock $::env(SPREAD_CLOCK)
set count 25

# SESSION
read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs [dict get $::corners $corner]] $::macro_libs] {
  read_liberty $lib
}
read_db $::env(SPREAD_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(SPREAD_SPEF)

# PINS AND THEIR DRIVERS
# The gate is the first clock gate found walking up from the leaf, or none.
proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction==output"] {
    return [get_cells -of_objects $driver]
  }
  return ""
}

proc gate_above {cell} {
  for {set depth 0} {$depth < 12 && $cell ne ""} {incr depth} {
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return [get_name $cell]
    }
    set inputs [get_pins -of_objects $cell -filter "direction==input"]
    if {[llength $inputs] == 0} {
      return none
    }
    set clock_input [lindex $inputs 0]
    foreach input $inputs {
      if {[get_property $input lib_pin_name] eq "CLK"} {
        set clock_input $input
      }
    }
    set cell [driver_of $clock_input]
  }
  return none
}

set pins [all_registers -clock $clock -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $::macro_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach name {wclk rclk} {
    set pin [get_pins "[$inst getName]/$name"]
    if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] >= 0} {
      lappend pins $pin
    }
  }
}
set rows {}
foreach pin $pins {
  lappend rows [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
set rows [lsort -real -index 0 $rows]

# REPORT
proc show {label rows} {
  foreach row $rows {
    lassign $row arrival name
    set pin [get_pins $name]
    set leaf [driver_of $pin]
    puts [format "%s %8.1f  %-60s leaf %-40s gate %s" $label $arrival $name [get_name $leaf] [gate_above $leaf]]
  }
}
puts [format "%s: %d pins, %.1f to %.1f ps" $clock [llength $rows] [lindex $rows 0 0] [lindex $rows end 0]]
show EARLY [lrange $rows 0 [expr {$count - 1}]]
show LATE [lrange $rows end-[expr {$count - 1}] end]

# Arrival spread of the pins under each gate (and under no gate), widest first.
set groups [dict create]
foreach row $rows {
  lassign $row arrival name
  set gate [gate_above [driver_of [get_pins $name]]]
  dict lappend groups $gate $arrival
}
set summary {}
dict for {gate arrivals} $groups {
  lappend summary [list $gate [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
foreach row [lsort -real -index 2 $summary] {
  lassign $row gate pins earliest latest
  puts [format "GATE %-50s %5d pins  %8.1f to %8.1f ps" $gate $pins $earliest $latest]
}
