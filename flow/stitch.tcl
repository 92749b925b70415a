source [file dirname [info script]]/load.tcl

load_checkpoint 4_place
check_layout

set block [ord::get_db_block]

# clock root of a register: up through buffers, inverters and clock gates to a port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstDriverTerm]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# snake through bands of rows, alternating direction, so that neighbours in a chain stand close
proc snake_order {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# chains by location: vertical stripes of equal flop count, each walked as a snake
proc split_chains {flops count band} {
  set by_x [lmap entry [lsort -integer -index 0 [lmap flop $flops {list [lindex [center $flop] 0] $flop}]] {lindex $entry 1}]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [snake_order [lrange $by_x $first $last] $band]
  }
  return $chains
}

proc output_net {flop} {
  global block
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# the RTL ties the scan outputs low: take the tie and its buffers away
proc free_port {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      return
    }
    set driver [$net getFirstDriverTerm]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set next "NULL"
    if {[regexp {^(BUF|HB)} $master]} {
      set next [[$inst findITerm A] getNet]
    } elseif {![string match TIE* $master]} {
      error "scan output [$bterm getName] driven by [$inst getName] ($master)"
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach clock $::env(SCAN_CLOCKS) {
  set domain($clock) {}
}
foreach flop $flops {
  set root [clock_root [$flop findITerm CLK]]
  if {![info exists domain($root)]} {
    error "[$flop getName] is clocked from '$root', which has no chain"
  }
  lappend domain($root) $flop
}

proc distance {a b} {
  lassign [center $a] x0 y0
  lassign [center $b] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc clears_on_reset {flop} {
  set name [$flop getName]
  return [expr {[regexp $::env(RESET_FLOP) $name] && ![regexp $::env(SYNC_FIRST_STAGE) $name]}]
}

# the flop of a list that reset clears nearest to a given one, or -1
proc nearest_cleared {flops target {skip {}}} {
  set best -1
  set best_distance 0
  set index 0
  foreach flop $flops {
    if {$index ni $skip && [clears_on_reset $flop]} {
      set gap [distance $flop $target]
      if {$best < 0 || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
    }
    incr index
  }
  return $best
}

# chain ends
# Each chain ends on a register that reset clears, so that its scan output is known once reset has been held
# for a clock, and never on a synchronizer's first stage. The cleared flop nearest the chain's last one moves
# to the end, taken from a neighbouring chain of the clock where the chain has none.
set chains {}
set chain_clocks {}
foreach clock $::env(SCAN_CLOCKS) count $::env(SCAN_CHAINS) {
  foreach order [split_chains $domain($clock) $count [dbu $::env(SCAN_BAND)]] {
    lappend chains $order
    lappend chain_clocks $clock
  }
}
set ends {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set last [lindex $order end]
  set index [nearest_cleared $order $last]
  if {$index >= 0} {
    set end_moved($chain) [distance [lindex $order $index] $last]
    set chains [lreplace $chains $chain $chain [concat [lreplace $order $index $index] [list [lindex $order $index]]]]
  } else {
    set end_moved($chain) -1
  }
}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  if {$end_moved($chain) >= 0} {
    continue
  }
  set order [lindex $chains $chain]
  set last [lindex $order end]
  set donor -1
  for {set other 0} {$other < [llength $chains]} {incr other} {
    if {$other == $chain || [lindex $chain_clocks $other] ne [lindex $chain_clocks $chain]} {
      continue
    }
    set flops [lindex $chains $other]
    set index [nearest_cleared $flops $last [list [expr {[llength $flops] - 1}]]]
    if {$index >= 0 && ($donor < 0 || [distance [lindex $flops $index] $last] < $donor_distance)} {
      set donor $other
      set donor_index $index
      set donor_distance [distance [lindex $flops $index] $last]
    }
  }
  if {$donor < 0} {
    error "no register that reset clears can end chain $chain"
  }
  set flops [lindex $chains $donor]
  set flop [lindex $flops $donor_index]
  set chains [lreplace $chains $donor $donor [lreplace $flops $donor_index $donor_index]]
  set chains [lreplace $chains $chain $chain [concat $order [list $flop]]]
  set end_moved($chain) $donor_distance
  set end_donor($chain) $donor
}

set record [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set clock [lindex $chain_clocks $chain]
  set source [[$block findBTerm "$::env(SCAN_IN)\[$chain\]"] getNet]
  set length 0
  set wire 0
  set previous ""
  foreach flop $order {
    [$flop findITerm SI] connect $source
    set source [output_net $flop]
    incr length
    if {$previous ne ""} {
      incr wire [distance $previous $flop]
    }
    set previous $flop
  }
  set port [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
  free_port $port
  $port connect $source
  set end_note "end moved [format %.1f [microns $end_moved($chain)]] um"
  if {[info exists end_donor($chain)]} {
    append end_note " from chain $end_donor($chain)"
  }
  puts $record "chain $chain clock $clock length $length wire [format %.0f [microns $wire]] um first [[lindex $order 0] getName] last [[lindex $order end] getName], $end_note"
}
close $record

check_supplies
save_checkpoint 5_stitch
