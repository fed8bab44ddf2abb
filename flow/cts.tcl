source [file join [file dirname [info script]] settings.tcl]

open_stage 3_place
set block [ord::get_db_block]

# RAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocked them well
# ahead of the registers. Their clock pins come off before the tree is built and
# go onto the nearest register leaf afterwards. A pin behind a clock gate stays
# on its gate, and the gate's clock pin comes off instead.
proc clock_gate_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set ram_clock_pins {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sink $inst
    set sink_pin $pin
    set gate [clock_gate_of $net]
    if {$gate ne ""} {
      set sink $gate
      set sink_pin CLK
      set iterm [$gate findITerm CLK]
      set net [$iterm getNet]
    }
    set clock_name [lindex [lmap clock [get_property [get_pins "[$sink getName]/$sink_pin"] clocks] {get_name $clock}] 0]
    lappend ram_clock_pins [list $sink $sink_pin [$net getName] $clock_name]
    $iterm disconnect
  }
}

# CLOCK TREES
# The skew bound keeps the tree builder from spending skew on timing.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew

proc register_leaves {net_name} {
  set leaves {}
  set pending [list [$::block findNet $net_name]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential]} {
        set is_leaf 1
      } elseif {[$master getType] eq "CORE" && ![$master isBlock]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Distance from a pin to the nearest pin of a net, driver or sink, so that a macro joins a leaf that already
# reaches its corner of the die.
proc net_distance {net pin_x pin_y} {
  set best inf
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

set macro_clock_buffer BUFx4f_ASAP7_75t_L
set macro_buffers 0
foreach entry $ram_clock_pins {
  lassign $entry inst pin net_name clock_name
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance inf
  foreach leaf [register_leaves $net_name] {
    if {[string match clkbuf_macro_* [$leaf getName]]} {
      continue
    }
    set distance [net_distance $leaf $pin_x $pin_y]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best [$block findNet $net_name]
  }

  # Each macro clock pin, or the gate in front of it, gets a buffer of its own, placed by the leaf's driver,
  # so that the wire to a far macro does not slow the edges of the leaf's registers.
  set driver_x $pin_x
  set driver_y $pin_y
  set leaf_driver ""
  foreach leaf_pin [$best getITerms] {
    if {[$leaf_pin isOutputSignal]} {
      lassign [$leaf_pin getAvgXY] found driver_x driver_y
      set leaf_driver [$leaf_pin getInst]
    }
  }

  # The buffer takes the net one level up, which the leaf's driver feeds, so that it stands in for the leaf's
  # driver and a macro pin arrives with the registers rather than a buffer's delay behind them. On the leaf
  # itself the two delay RAMs' write clocks came 36 to 43 ps after the latest register and set the core
  # tree's skew. A gate still adds its own delay, which the read address paths into the register files use.
  set levels 1
  if {$pin eq "CLK" && [dict exists $macro_gate_levels $clock_name]} {
    set levels [dict get $macro_gate_levels $clock_name]
  }
  for {set level 0} {$level < $levels && $leaf_driver ne ""} {incr level} {
    set above ""
    foreach input [$leaf_driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
        set above [$input getNet]
      }
    }
    if {$above eq ""} {
      break
    }
    set best $above
    set leaf_driver ""
    foreach driver_pin [$best getITerms] {
      if {[$driver_pin isOutputSignal]} {
        set leaf_driver [$driver_pin getInst]
      }
    }
  }
  set name "clkbuf_macro_[incr macro_buffers]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] $name]
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  puts [format "clock pin %s/%s of %s on %s through %s, %.1f um from its nearest pin" [$inst getName] $pin \
    $clock_name [$best getName] $name [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Long clock wires, such as those to far macros, get buffers.
repair_clock_nets

# TIMING WITH THE TREE
# Port budgets count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

report_clock_skew
report_clock_latency
foreach band {a b} {
  set clock_pins [get_pins -of_objects [get_cells $capture_pattern($band)] -filter "is_register_clock==1"]
  set arrivals [lmap clock_pin $clock_pins {get_property $clock_pin arrival_max_rise}]
  puts [format "capture flops %s: clock arrival %.1f to %.1f" $band \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# TIMING REPAIR
repair_with_slvt

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts
