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

# SPARE CELLS
# Islands of spare cells for later metal-only changes, on legal sites and held there, before repair and
# legalization so that both work round them.
source $flow_dir/spares.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
