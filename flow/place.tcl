source [file join [file dirname [info script]] settings.tcl]

open_stage 2_pdn

# SCAN CHAINS
# Chains are stitched by location, so a quick placement comes first.
if {[info exists ::env(SCAN_STITCH)] && $::env(SCAN_STITCH)} {
  global_placement -skip_io -density $place_density
  source $flow_dir/scan_stitch.tcl
}

# PORT BUFFERS
# Every port gets its own buffer, which also gives the bits of each ADC lane the same input stage.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# MEMORY CLOCK GATES
# Rows that can hold a cell of this width at x, nearest to y first
proc rows_near {block x y width} {
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
      continue
    }
    lassign [$row getOrigin] row_x row_y
    lappend candidates [list [expr {abs($row_y - $y)}] $row]
  }
  return [lmap candidate [lsort -integer -index 0 $candidates] {lindex $candidate 1}]
}

# A gate in front of a register file's clock pin stands beside that pin, just
# outside the halo, so that the gated clock reaches the macro on a short wire,
# and is sized up to drive the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_sites {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach pin {wclk rclk} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set gate [$iterm getInst]
      set master [$gate getMaster]
      if {![$iterm isOutputSignal] || ![string match ICG* [$master getName]]} {
        continue
      }
      $gate swapMaster [[ord::get_db] findMaster $memory_gate_master]
      set master [$gate getMaster]
      lassign [[$inst findITerm $pin] getAvgXY] found pin_x pin_y
      set gap [expr {int(($macro_halo + 0.5) * $dbu)}]
      if {[$inst getOrient] eq "MY"} {
        set x [expr {$pin_x + $gap}]
      } else {
        set x [expr {$pin_x - $gap - [$master getWidth]}]
      }
      set y [expr {$pin_y - [$master getHeight] / 2}]

      # The gate goes on the site of the row nearest the pin and is held there, because at the grade's density
      # legalization had pushed snapshot RAM 1's gates 8 um away from their pins. Its neighbours move instead.
      # The two gates of a snapshot RAM have pins a row apart, so the second takes the next free row.
      set width [$master getWidth]
      foreach row [rows_near $block $x $y $width] {
        lassign [$row getOrigin] row_x row_y
        set taken 0
        foreach placed $gate_sites {
          lassign $placed placed_x placed_y
          if {$placed_y == $row_y && abs($placed_x - $x) < $width} {
            set taken 1
          }
        }
        if {!$taken} {
          break
        }
      }
      set site [[$row getSite] getWidth]
      set x [expr {$row_x + int(round(double($x - $row_x) / $site)) * $site}]
      lappend gate_sites [list $x $row_y]
      $gate setOrient [$row getOrient]
      $gate setLocation $x $row_y
      $gate setPlacementStatus FIRM
      puts [format "clock gate %s by %s/%s" [$gate getName] [$inst getName] $pin]
    }
  }
}

# SCAN INPUT BUFFERS
# Each scan input's buffer stands by its pin. Placed by its load, it had left up to 120 um of wire behind the
# pin, and the block's Liberty model then missed the block's own port timing by up to 10 ps. Behind a buffer
# at the pin that wire is inside the block, where the model follows it. The buffers are held once legalized,
# because the wire-length moves after legalization pull them back towards their loads.
set scan_input_buffers {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    error "[$bterm getName] drives [llength $loads] pins, expected its port buffer alone"
  }
  set buffer [[lindex $loads 0] getInst]
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$buffer getMaster] getWidth]
  set row [lindex [rows_near $block [expr {$pin_x - $width / 2}] $pin_y $width] 0]
  lassign [$row getOrigin] row_x row_y
  set site [[$row getSite] getWidth]
  set x [expr {$row_x + int(round(double($pin_x - $width / 2 - $row_x) / $site)) * $site}]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x $row_y
  lappend scan_input_buffers $buffer
  puts [format "scan input buffer %s by %s" [$buffer getName] [$bterm getName]]
}

# SPARE CELLS
# Islands of spare cells for later metal-only changes, on legal sites and held there, before repair and
# legalization so that both work round them.
source $flow_dir/spares.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
foreach buffer $scan_input_buffers {
  $buffer setPlacementStatus FIRM
}
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
