set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set scan_domains {fclk_a fclk_b ring_clk core_clk}   ;# in the order of the scan ports
set scan_max_length 1000
set scan_strip_um 3.0                                ;# height of a serpentine strip
set sync_first_stage {\.meta(\\?\[[0-9]+\\?\])?($|\$)}  ;# brc_sync's first flop

set chain_file [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "$::pnr_dir/scan_chains.txt"}]

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return {}
}

# Clock root of a net: the port it comes from, through buffers, inverters and clock gates.
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[info exists clock_roots($name)]} {
    return $clock_roots($name)
  }
  lassign [net_driver $net] kind driver
  switch $kind {
    port {
      set root $driver
    }
    cell {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set root [clock_root [[$inst findITerm A] getNet]]
      } else {
        error "scan stitch: $master [$inst getName] on the clock net $name"
      }
    }
    default {
      error "scan stitch: clock net $name has no driver"
    }
  }
  set clock_roots($name) $root
  return $root
}

# Net of an instance pin, made if the pin is open
proc pin_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# FLOPS BY DOMAIN
foreach domain $scan_domains {
  set members($domain) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {![info exists members($domain)]} {
    error "scan stitch: [$inst getName] is clocked from $domain"
  }
  lappend members($domain) $inst
}

# CHAINS PER DOMAIN
# One chain each to start with, then each further chain goes to the domain whose chains are longest.
set port_count [llength [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
foreach domain $scan_domains {
  if {[llength $members($domain)] == 0} {
    error "scan stitch: no flops on $domain"
  }
  set chains($domain) 1
}
for {set given [llength $scan_domains]} {$given < $port_count} {incr given} {
  set longest ""
  foreach domain $scan_domains {
    set length [expr {double([llength $members($domain)]) / $chains($domain)}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  incr chains($longest)
}

# ORDER AND STITCH
# Each domain's flops are walked in a serpentine over strips of the core, and the walk is cut into chains of
# equal length, so each chain covers a compact stretch and neighbours are wired to neighbours.
set strip [expr {int($scan_strip_um * $dbu)}]
set port 0
set rows {}
foreach domain $scan_domains {
  set keyed {}
  foreach inst $members($domain) {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set walk [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

  set count $chains($domain)
  set total [llength $walk]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set flops [lrange $walk $first $last]
    set length [llength $flops]
    if {$length > $scan_max_length} {
      error "scan stitch: chain of $length flops on $domain"
    }

    # A chain must not end on a synchronizer's first stage, whose value is not settled when it is captured.
    set end [expr {$length - 1}]
    while {$end >= 0 && [regexp $sync_first_stage [[lindex $flops $end] getName]]} {
      incr end -1
    }
    if {$end < 0} {
      error "scan stitch: chain $port holds only synchronizer flops"
    }
    if {$end != $length - 1} {
      set tail [lindex $flops $end]
      set flops [lreplace $flops $end $end]
      lappend flops $tail
    }

    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan stitch: no scan port $port"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in connect $previous
    }
    set hops 0
    lassign [[lindex $flops 0] getLocation] last_x last_y
    foreach inst $flops {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [pin_net $block $inst QN]
      lassign [$inst getLocation] x y
      set hops [expr {$hops + abs($x - $last_x) + abs($y - $last_y)}]
      set last_x $x
      set last_y $y
    }
    set wire($port) [expr {double($hops) / $dbu}]

    # scan_out is tied low in the RTL: the tie, and any buffers after it, give way to the last flop. A buffer
    # with other loads would hand the chain to them too, so it stops the run.
    set net [$scan_out getNet]
    set sink $scan_out
    set tie NULL
    while {$net ne "NULL"} {
      lassign [net_driver $net] kind driver
      if {$kind ne "cell"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match TIE* $master]} {
        set tie $inst
        break
      }
      if {![string match BUF* $master] || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
        error "scan stitch: scan_out\[$port\] is driven by $master [$inst getName]"
      }
      set sink [$inst findITerm A]
      set net [$sink getNet]
    }
    # The chain's last flop reaches scan_out through an AND with scan_en, so that the output is held low, and
    # never unknown, in functional mode.
    # The port gets a buffer of its own behind the gate, which port buffering skips because the gate's output
    # is constant under the functional case analysis.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$port"]
    set gated [odb::dbNet_create $block "scan_out_gated_$port"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    [$gate findITerm Y] connect $gated
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$port"]
    set buffered [odb::dbNet_create $block "scan_out_buffered_$port"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $buffered
    $sink disconnect
    $sink connect $buffered
    if {$tie ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }

    lappend rows [list $port $domain $length "scan_in\[$port\]" "scan_out\[$port\]" $length \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr port
  }
}

# CHAIN FILE
# Every SDFH drives QN, so each flop inverts: a bit arrives at scan_out inverted once per flop.
set channel [open $chain_file w]
puts $channel "# chain domain length scan_in scan_out inversions first_flop last_flop"
foreach row $rows {
  puts $channel [join $row " "]
}
close $channel

foreach domain $scan_domains {
  set length 0.0
  foreach row $rows {
    if {[lindex $row 1] eq $domain} {
      set length [expr {$length + $wire([lindex $row 0])}]
    }
  }
  puts [format "scan: %-8s %6d flops in %2d chains, %.0f um between flops (%.2f um a flop)" \
    $domain [llength $members($domain)] $chains($domain) $length [expr {$length / [llength $members($domain)]}]]
}
puts "scan: [llength $rows] chains written to $chain_file"
