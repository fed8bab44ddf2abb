# SPARE CELLS
# Sourced by the placement stage after global placement. Islands of spare cells stand on a regular grid over
# the standard-cell area, so that a later change can be made in the metal and via masks alone (the plan,
# section Spare cells and the metal-only boundary). Each island holds the same mix, every input is tied
# through the island's own tie cells and every output is left open. The cells are placed on legal sites,
# held FIRM so that legalization moves their neighbours instead, and the gates and ties are set do-not-touch
# so that repair cannot resize or remove them. The flops are left free of do-not-touch, because the tree
# builder stops on a do-not-touch flop; their clock pins are tied, so neither the tree builder nor repair
# has a reason to touch them. The project's spare check (scripts/check_spares.py) compares the final layout
# with the record that this script writes.

# Grid: columns west to east, rows south to north, each island centred in its cell of the grid
set spare_columns 8
set spare_rows 5

# Mix of one island: name suffix and master. The plan gives the reason for each count.
set spare_mix {
  sdff_0  SDFHx1_ASAP7_75t_L
  sdff_1  SDFHx1_ASAP7_75t_L
  rdff_0  DFFASRHQNx1_ASAP7_75t_R
  nand2_0 NAND2x1_ASAP7_75t_L
  nand2_1 NAND2x1_ASAP7_75t_L
  nor2_0  NOR2x1_ASAP7_75t_R
  nor2_1  NOR2x1_ASAP7_75t_R
  inv_0   INVx1_ASAP7_75t_R
  inv_1   INVx1_ASAP7_75t_R
  inv_2   INVx2_ASAP7_75t_L
  buf_0   BUFx2_ASAP7_75t_R
  buf_1   BUFx2_ASAP7_75t_R
  buf_2   BUFx4_ASAP7_75t_R
  xor2_0  XOR2x2_ASAP7_75t_R
  xnor2_0 XNOR2x1_ASAP7_75t_L
  ao21_0  AO21x1_ASAP7_75t_L
  ao22_0  AO22x1_ASAP7_75t_L
  tielo   TIELOx1_ASAP7_75t_L
  tiehi   TIEHIx1_ASAP7_75t_L
}
# Inputs tied high: the reset flop's set pin, so that the flop rests in reset with its clock tied low
set spare_tie_high {SETN}
set spare_flop_masters {SDFHx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_R}

# Clearances, um: from a macro's edge (its halo and half a micron), from a memory clock gate (room for its
# hold buffers and its short clock wire), from the capture columns, and between islands
set spare_macro_clearance [expr {$macro_halo + 0.5}]
set spare_gate_clearance 3.0
set spare_region_clearance 1.0
set spare_island_clearance 2.0
set spare_island_rows 3

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_x0 [$core xMin]
set spare_y0 [$core yMin]
set spare_x1 [$core xMax]
set spare_y1 [$core yMax]

proc um {value} {
  return [expr {int(round($value * $::dbu))}]
}

# Boxes that no island may touch: macros with their clearance, memory clock gates with theirs, fences
set spare_blocked {}
set spare_row_cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set c [um $spare_macro_clearance]
    lappend spare_blocked [list [expr {[$box xMin] - $c}] [expr {[$box yMin] - $c}] [expr {[$box xMax] + $c}] [expr {[$box yMax] + $c}]]
  } elseif {[string match ICG* [$master getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    set c [um $spare_gate_clearance]
    lappend spare_blocked [list [expr {[$box xMin] - $c}] [expr {[$box yMin] - $c}] [expr {[$box xMax] + $c}] [expr {[$box yMax] + $c}]]
  } elseif {[$inst isFixed]} {
    # taps and other fixed row cells, by row
    dict lappend spare_row_cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach region [$block getRegions] {
  set c [um $spare_region_clearance]
  foreach box [$region getBoundaries] {
    lappend spare_blocked [list [expr {[$box xMin] - $c}] [expr {[$box yMin] - $c}] [expr {[$box xMax] + $c}] [expr {[$box yMax] + $c}]]
  }
}

# Rows by their lower edge, with their extent, orientation and site width
set spare_rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spare_rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set first_row_box [[lindex [$block getRows] 0] getBBox]
set spare_row_h [expr {[$first_row_box yMax] - [$first_row_box yMin]}]

# Cells of an island, shared over its rows: widest first into the row that is shortest so far
set spare_masters {}
foreach {suffix master_name} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  lappend spare_masters [list $suffix $master [$master getWidth]]
}
set island_rows [lrepeat $spare_island_rows {}]
set island_widths [lrepeat $spare_island_rows 0]
foreach entry [lsort -integer -decreasing -index 2 $spare_masters] {
  set shortest 0
  for {set r 1} {$r < $spare_island_rows} {incr r} {
    if {[lindex $island_widths $r] < [lindex $island_widths $shortest]} {
      set shortest $r
    }
  }
  lset island_rows $shortest [concat [lindex $island_rows $shortest] [list $entry]]
  lset island_widths $shortest [expr {[lindex $island_widths $shortest] + [lindex $entry 2]}]
}
# Each row keeps the mix's order, so that every island reads the same from west to east
for {set r 0} {$r < $spare_island_rows} {incr r} {
  set ordered {}
  foreach entry $spare_masters {
    if {[lsearch -exact -index 0 [lindex $island_rows $r] [lindex $entry 0]] >= 0} {
      lappend ordered $entry
    }
  }
  lset island_rows $r $ordered
}
set island_width 0
foreach width $island_widths {
  set island_width [expr {max($island_width, $width)}]
}
set island_height [expr {$spare_island_rows * $spare_row_h}]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# An island whose lower left corner is at x, y: its rows, or {} if it cannot stand there
proc island_fits {x y} {
  set box [list $x $y [expr {$x + $::island_width}] [expr {$y + $::island_height}]]
  foreach blocked $::spare_blocked {
    if {[overlaps $box $blocked]} {
      return {}
    }
  }
  set rows {}
  for {set r 0} {$r < $::spare_island_rows} {incr r} {
    set row_y [expr {$y + $r * $::spare_row_h}]
    if {![dict exists $::spare_rows_at $row_y]} {
      return {}
    }
    set found {}
    foreach row [dict get $::spare_rows_at $row_y] {
      lassign $row row_x0 row_x1 orient site
      if {$x >= $row_x0 && $x + $::island_width <= $row_x1 && ($x - $row_x0) % $site == 0} {
        set found $row
      }
    }
    if {$found eq {}} {
      return {}
    }
    if {[dict exists $::spare_row_cells $row_y]} {
      foreach cell [dict get $::spare_row_cells $row_y] {
        lassign $cell cell_x0 cell_x1
        if {$cell_x0 < $x + $::island_width && $x < $cell_x1} {
          return {}
        }
      }
    }
    lappend rows [concat $row_y $found]
  }
  return $rows
}

# Candidate corners near a grid point, nearest first: steps of four sites across and one row up or down
set site_width [lindex [lindex [dict get $spare_rows_at [lindex [dict keys $spare_rows_at] 0]] 0] 3]
set step_x [expr {4 * $site_width}]
set offsets {}
for {set i -60} {$i <= 60} {incr i} {
  for {set j -40} {$j <= 40} {incr j} {
    lappend offsets [list [expr {abs($i * $step_x) + abs($j * $spare_row_h)}] [expr {$i * $step_x}] [expr {$j * $spare_row_h}]]
  }
}
set offsets [lsort -integer -index 0 $offsets]

set record [open $pnr_dir/spares.txt w]
puts $record "# spare cells placed by flow/spares.tcl: island column row, cell, master, x y (um, lower left), orientation, grid point x y (um)"
set pitch_x [expr {double($spare_x1 - $spare_x0) / $spare_columns}]
set pitch_y [expr {double($spare_y1 - $spare_y0) / $spare_rows}]
set lo_net_count 0
set cells 0
set area 0
set worst_shift 0
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set row 0} {$row < $spare_rows} {incr row} {
    set island spare_${column}_${row}
    set grid_x [expr {$spare_x0 + ($column + 0.5) * $pitch_x}]
    set grid_y [expr {$spare_y0 + ($row + 0.5) * $pitch_y}]
    # the island's centre on the grid point, its corner on a site and a row
    set base_x [expr {int($grid_x - $island_width / 2.0)}]
    set base_x [expr {$spare_x0 + (($base_x - $spare_x0) / $site_width) * $site_width}]
    set base_y [expr {int($grid_y - $island_height / 2.0)}]
    set base_y [expr {$spare_y0 + (($base_y - $spare_y0) / $spare_row_h) * $spare_row_h}]
    set rows {}
    foreach offset $offsets {
      lassign $offset distance dx dy
      set x [expr {$base_x + $dx}]
      set y [expr {$base_y + $dy}]
      set rows [island_fits $x $y]
      if {$rows ne {}} {
        break
      }
    }
    if {$rows eq {}} {
      error "spares: no room for island $island near [expr {$grid_x / $dbu}] [expr {$grid_y / $dbu}] um"
    }
    set worst_shift [expr {max($worst_shift, $distance)}]
    lappend spare_blocked [list [expr {$x - [um $spare_island_clearance]}] [expr {$y - [um $spare_island_clearance]}] \
      [expr {$x + $island_width + [um $spare_island_clearance]}] [expr {$y + $island_height + [um $spare_island_clearance]}]]

    set lo [odb::dbNet_create $block ${island}_lo]
    set hi [odb::dbNet_create $block ${island}_hi]
    foreach net [list $lo $hi] {
      $net setSigType SIGNAL
    }
    for {set r 0} {$r < $spare_island_rows} {incr r} {
      lassign [lindex $rows $r] row_y row_x0 row_x1 orient site
      set cell_x $x
      foreach entry [lindex $island_rows $r] {
        lassign $entry suffix master width
        set inst [odb::dbInst_create $block $master ${island}_$suffix]
        $inst setOrient $orient
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {[$iterm isInputSignal]} {
            if {[lsearch -exact $spare_tie_high [[$iterm getMTerm] getName]] >= 0} {
              $iterm connect $hi
            } else {
              $iterm connect $lo
            }
          } elseif {[$iterm isOutputSignal]} {
            switch -- [[$iterm getMTerm] getName] {
              L { $iterm connect $lo }
              H { $iterm connect $hi }
            }
          }
        }
        if {[lsearch -exact $spare_flop_masters [$master getName]] < 0} {
          $inst setDoNotTouch 1
        }
        puts $record [format "%s %s %s %.3f %.3f %s %.3f %.3f" $island ${island}_$suffix [$master getName] \
          [expr {double($cell_x) / $dbu}] [expr {double($row_y) / $dbu}] $orient \
          [expr {$grid_x / $dbu}] [expr {$grid_y / $dbu}]]
        set cell_x [expr {$cell_x + $width}]
        incr cells
        set area [expr {$area + double($width) * [$master getHeight] / $dbu / $dbu}]
      }
    }
    # the tie nets too, once connected, so that repair does not buffer or split them
    foreach net [list $lo $hi] {
      $net setDoNotTouch 1
    }
  }
}
close $record
global_connect
puts [format "spares: %d islands, %d cells, %.1f um2, island %.3f x %.3f um, farthest %.2f um from its grid point" \
  [expr {$spare_columns * $spare_rows}] $cells $area [expr {double($island_width) / $dbu}] \
  [expr {double($island_height) / $dbu}] [expr {double($worst_shift) / $dbu}]]
