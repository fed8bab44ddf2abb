# Times a wrapper of the block from its LEF abstract and Liberty model at one corner, with the hand-off
# constraints, and writes the worst slack of each port for views_compare.py.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] port_timing.tcl]

set corner $::env(CHECK_CORNER)
set process [dict get $::corners $corner]
set mode $::env(CHECK_MODE)
set view_dir [file normalize $::env(VIEW_DIR)]
set out_dir [file normalize $::env(CHECK_OUT)]
file mkdir $out_dir
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# VIEWS
# The buffer library serves the constraints' port drivers, and the macros' libraries their derate lines.
read_lef $::tech_lef
read_lef [lindex $::cell_lefs 0]
foreach lef $::macro_lefs {
  read_lef $lef
}
read_lef $view_dir/$::top.lef
set model [expr {$mode eq "func" ? "$view_dir/$::top.$process.lib" : "$view_dir/$::top.$mode.$process.lib"}]
read_liberty $model
read_liberty [lindex [lsearch -all -inline [corner_libs $process] *INVBUF_LVT*] 0]
foreach lib $::macro_libs {
  read_liberty $lib
}
read_verilog $::env(CHECK_WRAPPER)
link_design ${::top}_wrapper

# PINS OF THE TWO VIEWS
set master [[ord::get_db] findMaster $::top]
if {$master eq "NULL"} {
  fail "the LEF abstract has no macro $::top"
} else {
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
  # A bus of the model stands for the bits of the same name in the abstract.
  set lib_pins {}
  foreach pin [get_lib_pins ${::top}_*/$::top/*] {
    dict set lib_pins [get_name $pin] [get_property $pin direction]
  }
  dict for {name direction} $lef_pins {
    set bus [regsub {\[[0-9]+\]$} $name ""]
    set model_name [expr {[dict exists $lib_pins $name] ? $name : $bus}]
    if {![dict exists $lib_pins $model_name]} {
      fail "pin $name is in the LEF abstract but not in the Liberty model"
    } elseif {[dict get $lib_pins $model_name] ne $direction} {
      fail "pin $name is $direction in the LEF abstract and [dict get $lib_pins $model_name] in the Liberty model"
    }
  }
  dict for {name direction} $lib_pins {
    if {![dict exists $lef_pins $name] && ![llength [lsearch -all -glob [dict keys $lef_pins] "$name\\\[*"]]} {
      fail "pin $name is in the Liberty model but not in the LEF abstract"
    }
  }
  puts "views: [dict size $lef_pins] signal pins in the LEF abstract, [dict size $lib_pins] in the Liberty model"
}

# TIMING
puts "CONSTRAINTS BEGIN $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "CONSTRAINTS END"
write_slacks $out_dir/$mode.$process.ports [port_slacks [all_port_names]]
puts "VIEWS CHECK [expr {$failures ? "FAIL" : "PASS"}] $mode $process"
