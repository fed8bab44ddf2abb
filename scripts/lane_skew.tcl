# Per-lane timing of the ADC capture: one corner per session, paths written as JSON for lane_skew.py.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set corner $::env(LANE_CORNER)
set out_dir [file normalize $::env(LANE_OUT)]
file mkdir $out_dir

# SESSION
read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs [dict get $::corners $corner]] $::macro_libs] {
  read_liberty $lib
}
read_db $::env(LANE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(LANE_SPEF)

# CAPTURE PATHS
# Every bit of both buses, the markers and the two forwarded clocks' own pins.
foreach band {a b} {
  set bits {}
  for {set bit 0} {$bit < 80} {incr bit} {
    lappend bits "adc_${band}_data\[$bit\]"
  }
  for {set lane 0} {$lane < 8} {incr lane} {
    lappend bits "adc_${band}_over\[$lane\]"
  }
  lappend bits adc_${band}_marker
  foreach bit $bits {
    set name [string map {[ _ ] {}} $bit]
    foreach delay {max min} {
      report_checks -from [get_ports $bit] -path_delay $delay -format json > $out_dir/${name}_$delay.json
    }
  }
}
