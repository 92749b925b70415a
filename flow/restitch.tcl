# scan chains reordered by clock leaf, once the tree exists
# The chains were stitched by location before the tree, so neighbours in a chain often hang on different
# leaves, and hold repair then pads the link. Each chain keeps its flops, its scan ports and its last flop;
# the others are taken leaf by leaf, the leaves in a snake over the chain's stripe.
set block [ord::get_db_block]

proc scan_flop {inst} {
  return [expr {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]}]
}

# the scan flop whose output reaches a net, through buffers and inverter pairs that repair put on it
proc scan_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "" : [list port [$bterm getName]]}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[scan_flop $inst]} {
      return [expr {$inverted ? "" : [list flop [$inst getName]]}]
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc restitch_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_snake {items band} {
  set keyed {}
  foreach item $items {
    lassign [lindex $item 0] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [lindex $item 1]]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# chains as stitched
set next_flop {}
set first_flop {}
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} {
    continue
  }
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {$source eq ""} {
    error "scan input of [$inst getName] comes from no scan flop or port"
  }
  lassign $source kind name
  if {$kind eq "port"} {
    dict set first_flop $name $inst
  } else {
    dict set next_flop $name $inst
  }
}

set leaf_band [dbu $::env(RESTITCH_LEAF_BAND)]
set flop_band [dbu $::env(SCAN_BAND)]
set record [open $report_dir/7_cts_restitch.txt w]
set chain 0
while {[set port [$block findBTerm "$::env(SCAN_IN)\[$chain\]"]] ne "NULL"} {
  if {![dict exists $first_flop [$port getName]]} {
    error "scan input [$port getName] drives no scan flop"
  }
  set order {}
  set flop [dict get $first_flop [$port getName]]
  while {$flop ne ""} {
    lappend order $flop
    if {[llength $order] > 100000} {
      error "chain $chain does not end"
    }
    set flop [expr {[dict exists $next_flop [$flop getName]] ? [dict get $next_flop [$flop getName]] : ""}]
  }
  set last [lindex $order end]
  set out_port [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
  if {[scan_source [$out_port getNet]] ne [list flop [$last getName]]} {
    error "chain $chain does not end at [$out_port getName]"
  }

  # leaves before and after
  set before 0
  set previous ""
  foreach flop $order {
    set leaf [[[$flop findITerm CLK] getNet] getFirstOutput]
    if {$previous ne "" && $leaf ne $previous} {
      incr before
    }
    set previous $leaf
  }
  set leaves {}
  foreach flop [lrange $order 0 end-1] {
    set leaf [[[[$flop findITerm CLK] getNet] getFirstOutput] getInst]
    dict lappend leaves $leaf [list [restitch_center $flop] $flop]
  }
  set groups {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [lindex $member 0] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend groups [list [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $leaf]
  }
  set new_order {}
  foreach leaf [restitch_snake $groups $leaf_band] {
    set new_order [concat $new_order [restitch_snake [dict get $leaves $leaf] $flop_band]]
  }
  lappend new_order $last

  # links again, from the scan input's buffered net to the last flop, with the buffers of old links taken away
  set first_net [[[lindex $order 0] findITerm SI] getNet]
  set source $first_net
  set wire 0
  set after 0
  set previous ""
  foreach flop $new_order {
    set si [$flop findITerm SI]
    set old [$si getNet]
    $si disconnect
    while {$old ne "NULL" && $old ne $first_net && ![llength [$old getBTerms]]} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      set driver [$old getFirstOutput]
      if {$loads || $driver eq "NULL" || [scan_flop [$driver getInst]]} {
        break
      }
      set buffer [$driver getInst]
      set old_next [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old
      set old $old_next
    }
    $si connect $source
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $output
    }
    set source $output
    set leaf [[[$flop findITerm CLK] getNet] getFirstOutput]
    if {$previous ne ""} {
      if {$leaf ne [lindex $previous 1]} {
        incr after
      }
      lassign [restitch_center [lindex $previous 0]] x0 y0
      lassign [restitch_center $flop] x1 y1
      incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous [list $flop $leaf]
  }
  if {[llength $new_order] != [llength $order]} {
    error "chain $chain has [llength $new_order] flops after reordering, [llength $order] before"
  }
  puts $record "chain $chain length [llength $order] leaves [dict size $leaves] links across leaves $before before\
    $after after, wire [format %.0f [microns $wire]] um"
  incr chain
}
close $record
if {!$chain} {
  error "no scan chain to reorder"
}
puts "scan chains reordered by clock leaf: $chain"
