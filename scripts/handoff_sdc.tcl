# Plain hand-off constraints of one mode at one corner, from the project's constraints on the final layout.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] port_timing.tcl]

set step $::env(HANDOFF_STEP)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set process [dict get $::corners $corner]
set project_sdc $::env(HANDOFF_SDC)
set out_dir [file normalize $::env(HANDOFF_OUT)]
set handoff_sdc [file normalize $::env(HANDOFF_RESULT)]
file mkdir $out_dir
set work $out_dir/$mode.$process

# SDC TEXT
# write_sdc breaks long commands over lines ending in a backslash
proc sdc_commands {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set commands {}
  set pending ""
  foreach line [split $text "\n"] {
    if {[string index $line end] eq "\\"} {
      append pending [string range $line 0 end-1]
      continue
    }
    append pending $line
    lappend commands [regsub -all {\s+} [string trim $pending] " "]
    set pending ""
  }
  return $commands
}

# {command value clock flags ports reference} of a port delay that counts from a reference pin, else empty
proc referenced_delay {command} {
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*)$} $command -> name value rest]} {
    return {}
  }
  if {![regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $rest -> reference]} {
    return {}
  }
  regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $rest -> clock
  regexp {\[get_ports \{([^\}]*)\}\]$} $rest -> ports
  set flags {}
  foreach flag {-clock_fall -rise -fall -min -max} {
    if {[lsearch -exact [split $rest] $flag] >= 0} {
      lappend flags $flag
    }
  }
  return [list $name $value $clock $flags $ports $reference]
}

proc sides_of {flags} {
  set sides {}
  if {"-min" ni $flags} { lappend sides max }
  if {"-max" ni $flags} { lappend sides min }
  return $sides
}

proc plain_command {command} {
  regsub { \-reference_pin \[get_pins \{[^\}]*\}\]} $command "" command
  return $command
}

# STEP 1: THE PROJECT'S CONSTRAINTS
# Slacks by group and by port, the constraints as the timer holds them, and the reference pins' arrivals.
if {$step eq "project"} {
  open_final $corner $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $project_sdc
  write_sdc -no_timestamp $work.written.sdc
  write_slacks $work.project.groups [group_slacks]
  write_slacks $work.project.ports [port_slacks [all_port_names]]

  set arrivals {}
  foreach command [sdc_commands $work.written.sdc] {
    set delay [referenced_delay $command]
    if {![llength $delay]} continue
    set reference [lindex $delay 5]
    set pin [get_pins $reference]
    dict set arrivals $reference [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  set channel [open $work.references w]
  dict for {reference times} $arrivals {
    puts $channel [join [concat [list $reference] $times] "\t"]
  }
  close $channel
  puts "handoff: [dict size $arrivals] reference pins in the $mode constraints at $process"
}

# STEP 2: THE SAME WITHOUT REFERENCE PINS
# Each port delay that counted from a register's clock pin is timed from the clock at the port instead, and
# shifted by the change in the port's worst slack. That holds the clock reconvergence credit of the worst
# path, which a single latency figure would not. A port with no timed path takes the pin's arrival.
if {$step eq "plain"} {
  # The writer's own banner and the design's name are left out, so that a wrapper of the block can read the file.
  set commands [sdc_commands $work.written.sdc]
  set first [lsearch -glob $commands "###*"]
  set commands [lsearch -all -inline -not -glob [lrange $commands $first end] "current_design *"]
  set channel [open $work.plain.sdc w]
  foreach command $commands {
    puts $channel [plain_command $command]
  }
  close $channel

  open_final $corner $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $work.plain.sdc
  set project [read_slacks $work.project.ports]
  set arrivals {}
  set channel [open $work.references]
  foreach line [split [string trimright [read $channel] "\n"] "\n"] {
    lassign [split $line "\t"] reference early late
    dict set arrivals $reference [list $early $late]
  }
  close $channel
  set plain_ports {}
  foreach command $commands {
    set delay [referenced_delay $command]
    if {[llength $delay]} {
      lappend plain_ports {*}[lindex $delay 4]
    }
  }
  set plain [port_slacks [lsort -unique $plain_ports]]

  set lines {}
  set placed 0
  set from_arrival 0
  set resolved {}
  foreach command $commands {
    set delay [referenced_delay $command]
    if {![llength $delay]} {
      lappend lines $command
      continue
    }
    lassign $delay name value clock flags ports reference
    lassign [dict get $arrivals $reference] early late
    set edge_flags [lsearch -all -inline -not -regexp $flags {^-(min|max)$}]
    foreach port $ports {
      foreach side [sides_of $flags] {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set before [dict get $project $port $check]
        set after [dict get $plain $port $check]
        if {$before ne "none" && $after ne "none"} {
          set shift [expr {$before - $after}]
          set number [expr {$side eq "max" ? $value - $shift : $value + $shift}]
        } else {
          incr from_arrival
          set number [expr {$name eq "set_input_delay" ? $value + ($side eq "max" ? $late : $early)
                                                       : $value - ($side eq "max" ? $early : $late)}]
        }
        dict set resolved [list $name $port $side $clock] [lsort $edge_flags] [format %.4f $number]
      }
    }
    if {!$placed} {
      lappend lines RESOLVED
      set placed 1
    }
  }

  # Rising and falling delays that came out equal are written once.
  set resolved_lines {}
  dict for {key edges} $resolved {
    lassign $key name port side clock
    set numbers [lsort -unique [dict values $edges]]
    if {[llength $numbers] == 1} {
      set clock_fall [expr {[lsearch [dict keys $edges] *-clock_fall*] >= 0 ? " -clock_fall" : ""}]
      lappend resolved_lines "$name [lindex $numbers 0] -clock \[get_clocks {$clock}\]$clock_fall -$side -add_delay \[get_ports {$port}\]"
    } else {
      dict for {edge number} $edges {
        lappend resolved_lines "$name $number -clock \[get_clocks {$clock}\] [join $edge] -$side -add_delay \[get_ports {$port}\]"
      }
    }
  }

  set channel [open $handoff_sdc w]
  puts $channel "# Generated by scripts/handoff_sdc.tcl from constraints/[file tail $project_sdc] on the final layout at $process, with the sign-off parasitics"
  foreach line $lines {
    if {$line eq "RESOLVED"} {
      puts $channel [join $resolved_lines "\n"]
    } else {
      puts $channel $line
    }
  }
  close $channel
  puts "handoff: [llength $resolved_lines] port delays resolved, $from_arrival from the reference pin's arrival alone"
}

# STEP 3: READ BACK
# A fresh session with the hand-off file alone.
if {$step eq "check"} {
  open_final $corner $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $handoff_sdc
  write_slacks $work.handoff.groups [group_slacks]
  write_slacks $work.handoff.ports [port_slacks [all_port_names]]
}
