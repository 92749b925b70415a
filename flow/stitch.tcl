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

# spares for metal-only ECOs
# Kits of gates and a scan flop stand spread over the lane columns and the east strip, some at the edges
# beside the pass-through fence. Each kit's inputs hang on a tie cell of its own. The gates keep dont_touch,
# so that repair leaves them alone; the flop stays free, since the tree builder must take its clock pin, and
# joins a chain like any other.
set db [ord::get_db]
set tie_master [$db findMaster $::env(SPARE_TIE)_ASAP7_75t_$::env(SPARE_VT)]
set kit {}
foreach name $::env(SPARE_KIT) {
  set master [$db findMaster ${name}_ASAP7_75t_$::env(SPARE_VT)]
  if {$master eq "NULL" || $tie_master eq "NULL"} {
    error "no spare master $name or $::env(SPARE_TIE)"
  }
  lappend kit $master
}
set clock_net [[$block findBTerm [lindex $::env(SCAN_CLOCKS) 0]] getNet]
set scan_enable [$block findNet $::env(SCAN_ENABLE)]

set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [dbu [expr {$::env(MACRO_HALO) + 1.0}]]
    lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc open_spot {x y} {
  global blocked
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# spots on a lattice over a box, clear of macros and the filter's band, taken evenly in order
# A finer lattice is taken only where macros leave too few spots on the first one.
proc spare_spots {box count columns} {
  lassign $box x0 y0 x1 y1
  for {set factor 2} {$factor <= 4} {incr factor} {
    set rows [expr {$factor * $count}]
    set spots {}
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / $columns)}]
        set y [expr {round($y0 + ($row + 0.5) * ($y1 - $y0) / $rows)}]
        if {[open_spot $x $y]} {
          lappend spots [list $x $y]
        }
      }
    }
    if {[llength $spots] >= $count} {
      break
    }
  }
  if {[llength $spots] < $count} {
    error "only [llength $spots] open spots for $count spare kits in $box"
  }
  set chosen {}
  for {set index 0} {$index < $count} {incr index} {
    lappend chosen [lindex $spots [expr {int(($index + 0.5) * [llength $spots] / $count)}]]
  }
  return $chosen
}

set spare_count 0
set spare_record [open $report_dir/spares.txt w]
proc place_kit {group x y} {
  global block kit tie_master clock_net scan_enable spare_count spare_record
  set prefix "spare_[$group getName]_$spare_count"
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  set number 0
  foreach master $kit {
    set inst [odb::dbInst_create $block $master ${prefix}_[incr number]_[string tolower [lindex [split [$master getName] _] 0]]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock_net }
        SE { $iterm connect $scan_enable }
        SI { }
        default { $iterm connect $tie_net }
      }
    }
    lappend cells $inst
  }
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $group addInst $inst
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  set tie_net_obj [$block findNet ${prefix}_low]
  $tie_net_obj setDoNotTouch 1
  puts $spare_record "[$group getName] [format %.2f [microns $x]] [format %.2f [microns $y]] [llength $cells]"
  incr spare_count [llength $cells]
}

foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL" || [$region getRegionType] eq "EXCLUSIVE"} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set name [$group getName]
  if {$name eq "east"} {
    set spots [spare_spots $area $::env(SPARE_KITS_EAST) 4]
  } else {
    set spots [spare_spots $area $::env(SPARE_KITS_LANE) 2]
  }

  # the kits beside the fence stand at the region's edge next to it
  set fence [[$block findRegion passthru] getBoundaries]
  set fence_box [lindex $fence 0]
  set fence_edge ""
  if {abs([$fence_box xMin] - [$box xMax]) < [dbu 5]} {
    set fence_edge [$box xMax]
  } elseif {abs([$fence_box xMax] - [$box xMin]) < [dbu 5]} {
    set fence_edge [$box xMin]
  }
  if {$fence_edge ne ""} {
    set edge_box [list $fence_edge [$box yMin] $fence_edge [$box yMax]]
    set spots [concat $spots [spare_spots $edge_box [expr {$::env(SPARE_KITS_FENCE) / 2}] 1]]
  }
  foreach spot $spots {
    place_kit $group {*}$spot
  }
}
close $spare_record
global_connect
puts "spare cells: $spare_count"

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
