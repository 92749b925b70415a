source [file dirname [info script]]/load.tcl

# routing layers, the tree's own included, and the global router's share of each layer
# M6 is the only horizontal layer over the tables, where it has no pins to reach, so it keeps its full capacity.
# The tables' read data leave at their south corners and run east past the other tables, beside and under
# them, so M2 and M4 keep all but 5%: at 20% the edges by the easternmost table overflowed.
proc set_route_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
  set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)
  foreach {layers share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $share
  }
}

# worst slack, total negative slack and failing endpoints of one corner, in ps
proc corner_slack {corner side} {
  set worst ""
  foreach end [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -corner $corner -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $end slack]}]
    incr failing
  }
  return [list [format %.1f $worst] [format %.1f $total] $failing]
}

# violations that the router's report lists, one entry a marker
proc count_markers {file} {
  set count 0
  if {[file exists $file]} {
    set report [open $file]
    while {[gets $report line] >= 0} {
      if {[string match "*violation type*" $line]} {
        incr count
      }
    }
    close $report
  }
  return $count
}

proc electrical_violations {} {
  free_scan_enable
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  hold_scan_enable
  return $count
}

proc macro_inputs {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pins [concat $pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]]
    }
  }
  return $pins
}

# one line a corner and side, also in the log, then the memories' inputs, the worst paths and the limits
proc report_stage {name} {
  global report_dir
  set file [open $report_dir/$name.txt w]
  set lines {}
  foreach corner {slow fast} {
    foreach {side word} {max setup min hold} {
      lassign [corner_slack $corner $side] worst total failing
      lappend lines "$name $corner $word: worst $worst ps, total $total ps, $failing endpoints failing"
    }
  }
  set memories [macro_inputs]
  foreach corner {slow fast} {
    set end [find_timing_paths -corner $corner -path_delay min -to $memories -group_path_count 1]
    lappend lines "$name $corner hold at memory inputs: worst [format %.1f [get_property $end slack]] ps"
  }
  lappend lines "$name limits: [electrical_violations] slew, capacitance and fanout violations"
  foreach line $lines {
    puts $file $line
    puts $line
  }
  close $file
  report_design_area >> $report_dir/$name.txt
  free_scan_enable
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/$name.txt
  hold_scan_enable
  foreach corner {slow fast} side {max min} {
    report_checks -corner $corner -path_delay $side -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 \
      > $report_dir/${name}_${corner}_$side.txt
  }
}

# shift mode, judged with the functional repair's result, then back to the functional constraints
proc report_shift {name} {
  global report_dir
  read_sdc $::env(SHIFT_SDC_FILE)
  set file [open $report_dir/${name}_shift.txt w]
  foreach corner {slow fast} {
    foreach {side word} {max setup min hold} {
      lassign [corner_slack $corner $side] worst total failing
      set line "$name shift $corner $word: worst $worst ps, total $total ps, $failing endpoints failing"
      puts $file $line
      puts $line
    }
  }
  close $file
  read_sdc $::env(SDC_FILE)
}

# clock tree cells
proc is_repeater {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

# branches: the sinks below each clock gate, or below each repeater that drives them outside the gates
proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

proc branch_root {iterm} {
  set leaf ""
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[is_clock_gate [$inst getMaster]]} {
      return [$inst findITerm CLK]
    }
    if {![is_repeater [$inst getMaster]]} {
      break
    }
    if {$leaf eq ""} {
      set leaf [$inst findITerm A]
    }
    set net [[$inst findITerm A] getNet]
  }
  return $leaf
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# repeaters that drive a branch's sinks
proc branch_leaves {root} {
  set leaves {}
  set pending [list [$root getInst]]
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [[output_net $inst] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_repeater [[$iterm getInst] getMaster]]} {
        lappend pending [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$sinks && [is_repeater [$inst getMaster]]} {
      lappend leaves $inst
    }
  }
  return $leaves
}

# repeaters between a root pin and the clock source
proc repeaters_above {root} {
  set found {}
  set net [$root getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]]} {
      break
    }
    lappend found $inst
    set net [[$inst findITerm A] getNet]
  }
  return $found
}

# Each branch of a clock, with the mean late arrival of its sinks at the slow and at the fast corner, as the
# hold checks see them, and whether it clocks memories.
proc clock_branches {clock estimate} {
  estimate_parasitics -$estimate
  set sums {}
  foreach corner {slow fast} {
    set seen {}
    foreach end [find_timing_paths -corner $corner -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
      if {![$end is_check] || [$end target_clk] ne $clock} {
        continue
      }
      set path [$end target_clk_path]
      set iterm [sta::sta_to_db_pin [$path pin]]
      if {[dict exists $seen $iterm] || [is_clock_gate [[$iterm getInst] getMaster]]} {
        continue
      }
      dict set seen $iterm 1
      set root [branch_root $iterm]
      if {$root eq ""} {
        continue
      }
      dict lappend sums $root $corner [sta::time_sta_ui [$path arrival]] [[[$iterm getInst] getMaster] isBlock]
    }
  }
  set branches {}
  dict for {root entries} $sums {
    set total(slow) 0.0
    set total(fast) 0.0
    set count(slow) 0
    set count(fast) 0
    set memory 0
    foreach {corner arrival block} $entries {
      set total($corner) [expr {$total($corner) + $arrival}]
      incr count($corner)
      set memory [expr {$memory || $block}]
    }
    if {$count(slow) && $count(fast)} {
      dict set branches $root [list [expr {$total(slow) / $count(slow)}] [expr {$total(fast) / $count(fast)}] $memory]
    }
  }
  return $branches
}

proc insert_pad {root cell name} {
  set box [[$root getInst] getBBox]
  insert_buffer -buffer_cell $cell -load_pins [sta::db_to_sta_pin $root] -buffer_name $name -net_name ${name}_net \
    -location [list [microns [$box xMin]] [microns [$box yMin]]]
  return [[[$root getNet] getFirstOutput] getInst]
}

# the same cell one step faster (-1) or slower (1) in threshold voltage
proc threshold_step {master step} {
  set order $::env(CLOCK_TRIM_THRESHOLDS)
  if {![regexp {^(.*)_([A-Z]+)$} [$master getName] -> base tag] || [set index [lsearch -exact $order $tag]] < 0} {
    return NULL
  }
  incr index $step
  if {$index < 0 || $index >= [llength $order]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_[lindex $order $index]]
}

proc mean_change {branches before roots} {
  set slow 0.0
  set fast 0.0
  foreach root $roots {
    lassign [dict get $branches $root] slow_after fast_after
    lassign [dict get $before $root] slow_before fast_before
    set slow [expr {$slow + ($slow_after - $slow_before) / [llength $roots]}]
    set fast [expr {$fast + ($fast_after - $fast_before) / [llength $roots]}]
  }
  return [list $slow $fast]
}

# A few register branches at the end of long trunks would set the target of every branch, and the whole tree
# would be padded to them. Where a level bounds the spread, each register branch that lies more than the
# spread above the median steps, in rounds, the repeater nearest to it that is not yet the fastest one
# threshold voltage faster: its own leaf first, then its pads and the trunk above it towards the root, but no
# repeater that also drives a register branch at or below the median, so that the tree as a whole keeps its
# speed and the steps go where the branches lag. A repeater shared by several late branches steps once a
# round. Returns the branches and a line for the record.
proc speed_late_branches {clock branches estimate spread} {
  set first ""
  set steps 0
  set round 0
  while 1 {
    set values [lsort -real [lmap {root branch} $branches {
      if {[lindex $branch 2]} continue
      lindex $branch 0
    }]]
    set median [lindex $values [expr {[llength $values] / 2}]]
    set latest [lindex $values end]
    if {$first eq ""} {
      set first [list $latest $median]
    }
    if {$round >= $::env(CLOCK_LATE_ROUNDS)} {
      break
    }
    set chains {}
    set early {}
    dict for {root branch} $branches {
      set chain [repeaters_above $root]
      if {[is_repeater [[$root getInst] getMaster]]} {
        set chain [linsert $chain 0 [$root getInst]]
      }
      dict set chains $root $chain
      lassign $branch slow fast memory
      if {!$memory && $slow <= $median} {
        foreach inst $chain {
          dict set early $inst 1
        }
      }
    }
    set stepped {}
    dict for {root branch} $branches {
      lassign $branch slow fast memory
      if {$memory || $slow <= $median + $spread} {
        continue
      }
      foreach inst [dict get $chains $root] {
        if {[dict exists $stepped $inst] || [dict exists $early $inst]} {
          break
        }
        set faster [threshold_step [$inst getMaster] -1]
        if {$faster ne "NULL"} {
          $inst swapMaster $faster
          dict set stepped $inst 1
          break
        }
      }
    }
    if {![dict size $stepped]} {
      break
    }
    incr steps [dict size $stepped]
    incr round
    set branches [clock_branches $clock $estimate]
  }
  lassign $first before median_before
  return [list $branches [format "%d repeaters one threshold voltage faster in %d rounds, latest register branch\
    %.1f -> %.1f ps over a median of %.1f -> %.1f ps, spread %s ps" $steps $round $before $latest $median_before $median $spread]]
}

# Every branch is brought to the latest register branch of its clock at the slow corner. A memory's branch
# that is later still moves one level up the tree. Then, in rounds, each branch takes the step that leaves
# it nearest its targets at both corners, which wires, gates and pads reach in different shares: a pad cell
# ahead of its root, that pad in another threshold voltage, or the repeaters that drive its sinks one
# threshold voltage faster or slower. Each step's effect at both corners is measured once beforehand on a
# few branches, and a branch below a repeater that changes in a round waits for the next.
proc balance_clock {clock record estimate prefix {spread ""}} {
  set tolerance $::env(CLOCK_BRANCH_TOLERANCE)
  set branches [clock_branches $clock $estimate]
  if {$spread ne ""} {
    set late [speed_late_branches $clock $branches $estimate $spread]
    set branches [lindex $late 0]
  }
  set target(slow) 0.0
  dict for {root branch} $branches {
    lassign $branch slow fast memory
    if {!$memory} {
      set target(slow) [expr {max($target(slow), $slow)}]
    }
  }
  set before $branches

  for {set round 0} {$round < $::env(CLOCK_BRANCH_ROUNDS)} {incr round} {
    set moved 0
    dict for {root branch} $branches {
      lassign $branch slow fast memory
      set driver [[[$root getNet] getFirstOutput] getInst]
      if {$memory && $slow > $target(slow) + $tolerance && [is_repeater [$driver getMaster]]} {
        $root disconnect
        $root connect [[$driver findITerm A] getNet]
        incr moved
      }
    }
    if {!$moved} {
      break
    }
    set branches [clock_branches $clock $estimate]
  }

  # step effects, as the mean over the earliest branches of each kind that lie apart from each other
  set order [lsort -real -index 1 [lmap root [dict keys $branches] {list $root [lindex [dict get $branches $root] 0]}]]
  set gated {}
  set free {}
  set above {}
  foreach entry $order {
    set root [lindex $entry 0]
    set inst [$root getInst]
    if {[lindex [dict get $branches $root] 2] || [dict exists $above $inst]} {
      continue
    }
    set kind [expr {[is_clock_gate [$inst getMaster]] ? "gated" : "free"}]
    if {$kind eq "free" && ([threshold_step [$inst getMaster] -1] eq "NULL" || [threshold_step [$inst getMaster] 1] eq "NULL")} {
      continue
    }
    if {[llength [set $kind]] < $::env(CLOCK_BRANCH_SAMPLES)} {
      lappend $kind $root
      foreach upper [repeaters_above $root] {
        dict set above $upper 1
      }
    }
  }
  set samples [concat $gated $free]
  set delays {}
  foreach cell $::env(CLOCK_PAD_CELLS) {
    set pads [lmap root $samples {insert_pad $root $cell clock_trial}]
    dict set delays $cell [mean_change [clock_branches $clock $estimate] $branches $samples]
    remove_buffers [lmap pad $pads {sta::find_instance [$pad getName]}]
  }
  foreach step {-1 1} {
    set swapped {}
    foreach root $free {
      set leaf [$root getInst]
      lappend swapped $leaf [$leaf getMaster]
      $leaf swapMaster [threshold_step [$leaf getMaster] $step]
    }
    dict set leaf_steps $step [mean_change [clock_branches $clock $estimate] $branches $free]
    foreach {leaf master} $swapped {
      $leaf swapMaster $master
    }
  }

  # The fast target is where a typical branch lands when pads bring it to the slow one. Taking the latest
  # branch at the fast corner instead pushed most branches well past the slow target.
  set ratio 0.0
  dict for {cell effect} $delays {
    set ratio [expr {$ratio + [lindex $effect 1] / [lindex $effect 0] / [dict size $delays]}]
  }
  set landings {}
  dict for {root branch} $branches {
    lassign $branch slow fast memory
    if {!$memory} {
      lappend landings [expr {$fast + $ratio * ($target(slow) - $slow)}]
    }
  }
  set target(fast) [lindex [lsort -real $landings] [expr {[llength $landings] / 2}]]
  set scale [expr {$::env(CLOCK_FAST_WEIGHT) * $target(slow) / $target(fast)}]

  set made {}
  set steps 0
  set count 0
  for {set round 0} {$round < $::env(CLOCK_BRANCH_ROUNDS)} {incr round} {
    set branches [clock_branches $clock $estimate]
    set changes {}
    dict for {root branch} $branches {
      lassign $branch slow fast
      set need(slow) [expr {$target(slow) - $slow}]
      set need(fast) [expr {$target(fast) - $fast}]
      set miss [expr {max(abs($need(slow)), $scale * abs($need(fast)))}]
      if {$miss <= $tolerance} {
        continue
      }

      # candidate steps: {kind cells-and-masters effect}
      set steps_here {}
      dict for {cell effect} $delays {
        lappend steps_here [list pad $cell $effect]
      }
      set driver [[[$root getNet] getFirstOutput] getInst]
      foreach step {-1 1} {
        if {[dict exists $made $driver]} {
          set variant [threshold_step [$driver getMaster] $step]
          if {$variant ne "NULL" && [dict exists $delays [$variant getName]]} {
            lassign [dict get $delays [[$driver getMaster] getName]] old_slow old_fast
            lassign [dict get $delays [$variant getName]] new_slow new_fast
            lappend steps_here [list swap [list $driver $variant] [list [expr {$new_slow - $old_slow}] [expr {$new_fast - $old_fast}]]]
          }
        }
        set swaps {}
        foreach inst [branch_leaves $root] {
          if {[set variant [threshold_step [$inst getMaster] $step]] ne "NULL"} {
            lappend swaps $inst $variant
          }
        }
        if {[llength $swaps]} {
          lappend steps_here [list swap $swaps [dict get $leaf_steps $step]]
        }
      }

      set best ""
      set best_miss $miss
      foreach candidate $steps_here {
        lassign [lindex $candidate 2] effect_slow effect_fast
        set left [expr {max(abs($need(slow) - $effect_slow), $scale * abs($need(fast) - $effect_fast))}]
        if {$left < $best_miss - 1.0} {
          set best $candidate
          set best_miss $left
        }
      }
      if {$best ne ""} {
        dict set changes $root $best
      }
    }

    set changed {}
    dict for {root change} $changes {
      lassign $change kind cells
      if {$kind eq "pad"} {
        dict set changed [$root getInst] 1
      } else {
        foreach {inst variant} $cells {
          dict set changed $inst 1
        }
      }
    }
    set done 0
    dict for {root change} $changes {
      lassign $change kind cells
      set upstream 0
      foreach inst [repeaters_above $root] {
        if {[dict exists $changed $inst] && !($kind eq "swap" && $inst in $cells)} {
          set upstream 1
        }
      }
      if {$upstream} {
        continue
      }
      if {$kind eq "pad"} {
        dict set made [insert_pad $root $cells ${prefix}_[get_name $clock]_[incr count]] 1
      } else {
        foreach {inst variant} $cells {
          $inst swapMaster $variant
        }
      }
      incr steps
      incr done
    }
    puts "[get_name $clock] round $round: [dict size $changes] steps asked, $done taken"
    if {!$done} {
      break
    }
  }

  set after [clock_branches $clock $estimate]
  foreach corner {slow fast} index {0 1} {
    set values [lmap branch [dict values $after] {lindex $branch $index}]
    set range($corner) "[format %.1f [tcl::mathfunc::min {*}$values]] to [format %.1f [tcl::mathfunc::max {*}$values]]"
  }
  puts $record "[get_name $clock]: targets [format %.1f $target(slow)] and [format %.1f $target(fast)] ps, branches from\
    $range(slow) ps slow and $range(fast) ps fast after $steps steps"
  puts $record "  pad effects: [join [lmap {cell effect} $delays {format "%s %.1f/%.1f" $cell {*}$effect}] {, }] ps"
  puts $record "  leaf steps: [join [lmap {step effect} $leaf_steps {format "%+d %.1f/%.1f" $step {*}$effect}] {, }] ps"
  if {$spread ne ""} {
    puts $record "  late branches: [lindex $late 1]"
  }
  dict for {root branch} $after {
    set first [expr {[dict exists $before $root] ? [format "%.1f/%.1f" {*}[lrange [dict get $before $root] 0 1]] : "-"}]
    puts $record "  [[$root getInst] getName] [[$root getMTerm] getName]: $first -> [format "%.1f/%.1f" {*}[lrange $branch 0 1]] ps\
      [expr {[lindex $branch 2] ? "(memory)" : ""}]"
  }
}

# Late clock arrival of each register and memory of a clock at one corner, as its hold check sees it, without
# clock gates: a dict from the clock pin to the arrival.
proc register_clock_arrivals {clock corner} {
  set arrivals {}
  foreach end [find_timing_paths -corner $corner -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    if {![$end is_check] || [$end target_clk] ne $clock} {
      continue
    }
    set path [$end target_clk_path]
    set iterm [sta::sta_to_db_pin [$path pin]]
    set master [[$iterm getInst] getMaster]
    if {[is_clock_gate $master] || [dict exists $arrivals $iterm]} {
      continue
    }
    dict set arrivals $iterm [sta::time_sta_ui [$path arrival]]
  }
  return $arrivals
}

# repeaters between a register's clock pin and the clock source, nearest first, through clock gates
proc clock_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[is_clock_gate [$inst getMaster]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![is_repeater [$inst getMaster]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# On the routed layout, the tree's skew at the slow corner is trimmed by threshold voltage alone, which
# needs no new wires. In rounds, the window of the bound's width that holds the most registers and memories
# is found, and each sink after it steps the repeater nearest to it one threshold voltage faster, each sink
# before it one slower. A repeater steps only where no sink below it lies on the window's other side, and
# once a round. Returns a line for the record.
proc trim_clock_thresholds {clock corner bound rounds} {
  set steps 0
  set first ""
  for {set round 0} {1} {incr round} {
    set arrivals [register_clock_arrivals $clock $corner]
    set values [lsort -real [dict values $arrivals]]
    set low [lindex $values 0]
    set high [lindex $values end]
    if {$first eq ""} {
      set first [list $low $high]
    }
    if {$high - $low <= $bound || $round >= $rounds} {
      break
    }
    set best 0
    set start $low
    set last 0
    set count [llength $values]
    for {set index 0} {$index < $count} {incr index} {
      set from [lindex $values $index]
      while {$last < $count && [lindex $values $last] <= $from + $bound} {
        incr last
      }
      if {$last - $index > $best} {
        set best [expr {$last - $index}]
        set start $from
      }
    }
    set end [expr {$start + $bound}]
    set chains {}
    set span {}
    dict for {iterm arrival} $arrivals {
      set chain [clock_chain $iterm]
      dict set chains $iterm $chain
      foreach inst $chain {
        if {[dict exists $span $inst]} {
          lassign [dict get $span $inst] lower upper
          dict set span $inst [list [expr {min($lower, $arrival)}] [expr {max($upper, $arrival)}]]
        } else {
          dict set span $inst [list $arrival $arrival]
        }
      }
    }
    set stepped {}
    dict for {iterm arrival} $arrivals {
      if {$arrival > $end} {
        set step -1
      } elseif {$arrival < $start} {
        set step 1
      } else {
        continue
      }
      foreach inst [dict get $chains $iterm] {
        lassign [dict get $span $inst] lower upper
        if {[dict exists $stepped $inst] || ($step < 0 && $lower < $start) || ($step > 0 && $upper > $end)} {
          break
        }
        set variant [threshold_step [$inst getMaster] $step]
        if {$variant ne "NULL"} {
          $inst swapMaster $variant
          dict set stepped $inst 1
          break
        }
      }
    }
    if {![dict size $stepped]} {
      break
    }
    incr steps [dict size $stepped]
  }
  return [format "%s: %d repeaters stepped in %d rounds, registers and memories from %.1f to %.1f ps before and\
    %.1f to %.1f ps after at %s, bound %s ps" [get_name $clock] $steps $round {*}$first $low $high $corner $bound]
}

# the trim above, where the level sets CLOCK_THRESHOLD_SKEW, recorded in the stage's reports
proc trim_thresholds {stage} {
  global report_dir
  if {[level_setting CLOCK_THRESHOLD_SKEW] eq ""} {
    return
  }
  set line [trim_clock_thresholds [get_clocks clk] slow $::env(CLOCK_THRESHOLD_SKEW) $::env(CLOCK_LATE_ROUNDS)]
  puts $line
  set record [open $report_dir/${stage}_thresholds.txt w]
  puts $record $line
  close $record
}

# a setting that only some levels give, or nothing
proc level_setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
