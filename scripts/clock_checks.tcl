# Clock trees, SLVT share and the phase-accumulator loop, at one corner from extracted parasitics.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set corner $::env(CHECK_CORNER)
set failures 0

# SESSION
read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs [dict get $::corners $corner]] $::macro_libs] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(CHECK_SPEF)

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# MACRO CLOCK PINS
# all_registers leaves out the register files, so their clock pins, gated or not, are added by the clock
# that reaches them.
set macro_clock_pins [dict create core_clk {} fclk_a {} fclk_b {} ring_clk {}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $::macro_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach name {wclk rclk} {
    set pin [get_pins "[$inst getName]/$name"]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
      fail "[$inst getName]/$name: reached by [llength $clocks] clocks"
      continue
    }
    dict lappend macro_clock_pins [lindex $clocks 0] $pin
  }
}

# CLOCK TREES
# Skew and insertion over every register and macro clock pin of each clock, late arrivals.
set limits {core_clk {80 350} fclk_a {80 350} fclk_b {80 350} ring_clk {{} {}}}
foreach clock {core_clk fclk_a fclk_b ring_clk} {
  set macro_pins [dict get $macro_clock_pins $clock]
  set macro_arrivals [lmap pin $macro_pins {get_property $pin arrival_max_rise}]
  if {[llength $macro_pins] > 0} {
    puts [format "%s: %d register-file clock pins, arrival %.1f to %.1f ps" $clock [llength $macro_pins] \
      [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
  }
  set register_pins [all_registers -clock $clock -clock_pins]
  if {[llength $register_pins] > 0} {
    set register_arrivals [lmap pin $register_pins {get_property $pin arrival_max_rise}]
    puts [format "%s: %d register clock pins, arrival %.1f to %.1f ps" $clock [llength $register_pins] \
      [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals]]
  }
  set pins [concat $register_pins $macro_pins]
  if {[llength $pins] == 0} {
    fail "$clock: no clock pins found"
    continue
  }
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set skew [expr {$latest - $earliest}]
  puts [format "FIGURE %s_%s_insertion_ps %.1f" $corner $clock $latest]
  puts [format "FIGURE %s_%s_skew_ps %.1f" $corner $clock $skew]
  puts [format "%s: %d clock pins, arrival %.1f to %.1f ps" $clock [llength $pins] $earliest $latest]
  lassign [dict get $limits $clock] skew_limit insertion_limit
  if {$skew_limit ne "" && $skew > $skew_limit} {
    fail [format "%s skew %.1f ps above %s ps" $clock $skew $skew_limit]
  }
  if {$insertion_limit ne "" && $latest > $insertion_limit} {
    fail [format "%s insertion %.1f ps above %s ps" $clock $latest $insertion_limit]
  }
}

foreach band {a b} {
  set pins [get_pins -of_objects [get_cells $::capture_pattern($band)] -filter "is_register_clock==1"]
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  puts [format "FIGURE %s_capture_%s_insertion_ps %.1f" $corner $band [tcl::mathfunc::max {*}$arrivals]]
}

# SLVT SHARE
# Physical-only cells (taps, fill and decap) are left out of both counts.
set slvt 0
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [string match DECAP* [$master getName]]} {
    continue
  }
  incr instances
  if {[string match $::repair_only_cells [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $instances}]
puts [format "FIGURE slvt_share_pct %.2f" $share]
puts [format "SLVT: %d of %d instances" $slvt $instances]
if {$share > 100 * $::slvt_limit} {
  fail [format "SLVT share %.2f%% above %.0f%%" $share [expr {100 * $::slvt_limit}]]
}

# ACCUMULATOR LOOP
# The fraction register feeds itself through one add. The path must be timed against the very next edge of
# the core clock, with its full slack, so no exception may cover it.
foreach band {a b} {
  set registers [get_cells u_resampler_$band.u_phase.frac*]
  if {[llength $registers] == 0} {
    fail "band $band: no accumulator registers found"
    continue
  }
  set report $::env(CHECK_OUT)/loop_$band.json
  report_checks -from $registers -to $registers -path_delay max -format json > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp {"target_clock": "core_clk"} $text] || ![regexp {"slack": ([-0-9.e]+)} $text -> slack]} {
    fail "band $band: the accumulator loop is not timed on core_clk"
    continue
  }
  regexp {"required_time": ([-0-9.e]+)} $text -> required
  set slack_ps [expr {$slack * 1e12}]
  set required_ps [expr {$required * 1e12}]
  puts [format "FIGURE %s_loop_%s_slack_ps %.1f" $corner $band $slack_ps]
  # One cycle: the required time lies within the second edge's period, whatever the tree's latency. The
  # required time can fall a little short of the period where the capture clock arrives early (CRPR, OCV).
  set period_ps [get_property [get_clocks core_clk] period]
  if {$required_ps < 0.9 * $period_ps || $required_ps > 1.9 * $period_ps} {
    fail [format "band %s: loop required time %.1f ps is not one core cycle" $band $required_ps]
  }
  if {$slack_ps < 0} {
    fail [format "band %s: loop slack %.1f ps" $band $slack_ps]
  }
}

puts "CLOCK CHECKS [expr {$failures ? "FAIL" : "PASS"}] ($failures failures)"
if {$failures} {
  exit 1
}
