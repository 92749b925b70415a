# ECO stage of the low-power revision: the compact derivative's stage (flow/eco_compact.tcl, kept as released),
# with the delays of the pad cells measured on the stage's own extraction in place of fixed figures.
source [file dirname [info script]]/backend.tcl

load_checkpoint 8_route
set ::clock_tree_built 1
read_constraints
set_route_layers

# the routed layout's own extraction, so that no extraction here drops the router's patches
read_spef $result_dir/8_route.spef
report_stage 9_eco_before

proc connections {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

proc misses_left {} {
  set misses [electrical_violations]
  foreach corner {slow fast} {
    foreach {side margin} [list max $::env(ECO_SETUP_MARGIN) min $::env(ECO_HOLD_MARGIN)] {
      incr misses [llength [find_timing_paths -corner $corner -path_delay $side -slack_max $margin \
        -group_path_count 1000000 -endpoint_path_count 1]]
    }
  }
  return $misses
}

# On the global routes the long trunks to the east strip read slower than they are once routed, so the east
# strip came out about 30 ps earlier than lane 0 and the skew at SS reached 45 ps. The earliest branches
# therefore get a pad each on the extraction itself, enough to bring their registers within the skew bound
# of the latest register and no further, so that few nets are routed again.
proc register_arrivals {clock} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [is_clock_gate $master]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} {
      continue
    }
    lappend arrivals [sta::sta_to_db_pin $pin] \
      [expr {([sta::time_sta_ui [$late arrival]] + [sta::time_sta_ui [$early arrival]]) / 2}]
  }
  return $arrivals
}

# the delay that each pad cell adds to a branch, measured here on a few of the earliest branches and taken
# out again, shortest first
proc pad_delays {clock roots} {
  set before [register_arrivals $clock]
  set sinks {}
  dict for {iterm arrival} $before {
    set root [branch_root $iterm]
    if {$root ne "" && $root in $roots} {
      lappend sinks $iterm
    }
  }
  set delays {}
  foreach cell $::env(CLOCK_PAD_CELLS) {
    set pads [lmap root $roots {insert_pad $root $cell clock_trial}]
    set after [register_arrivals $clock]
    set sum 0.0
    foreach iterm $sinks {
      set sum [expr {$sum + [dict get $after $iterm] - [dict get $before $iterm]}]
    }
    lappend delays [list $cell [expr {$sum / [llength $sinks]}]]
    remove_buffers [lmap pad $pads {sta::find_instance [$pad getName]}]
  }
  return [concat {*}[lsort -real -index 1 $delays]]
}

proc trim_early_branches {clock bound record} {
  set arrivals [register_arrivals $clock]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  set floor [expr {$latest - $bound}]
  set spans {}
  dict for {iterm arrival} $arrivals {
    set root [branch_root $iterm]
    if {$root eq ""} {
      continue
    }
    if {[dict exists $spans $root]} {
      lassign [dict get $spans $root] low high
      dict set spans $root [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    } else {
      dict set spans $root [list $arrival $arrival]
    }
  }
  set early [lrange [lsort -real -index 1 [lmap root [dict keys $spans] {list $root [lindex [dict get $spans $root] 0]}]] \
    0 [expr {$::env(CLOCK_BRANCH_SAMPLES) - 1}]]
  set delays [pad_delays $clock [lmap entry $early {lindex $entry 0}]]
  puts $record "pad delays: $delays"
  set pads 0
  dict for {root span} $spans {
    lassign $span low high
    if {$low >= $floor} {
      continue
    }
    set need [expr {$floor - $low}]
    set room [expr {$latest - $high}]
    set chosen ""
    foreach {cell delay} $delays {
      if {$delay >= $need && $delay <= $room} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      puts $record "[[$root getInst] getName] [[$root getMTerm] getName]: [format %.1f $low] to [format %.1f $high] ps, no pad fits"
      continue
    }
    set name clock_trim_pad_[incr pads]
    insert_pad $root $chosen $name
    puts $record "[[$root getInst] getName] [[$root getMTerm] getName]: [format %.1f $low] to [format %.1f $high] ps, $chosen"
  }
  set arrivals [register_arrivals $clock]
  puts $record "[get_name $clock]: registers from [format %.1f $earliest] to [format %.1f $latest] ps before,\
    [format %.1f [tcl::mathfunc::min {*}[dict values $arrivals]]] to [format %.1f [tcl::mathfunc::max {*}[dict values $arrivals]]] ps\
    after $pads pads"
}

# Repair on the routed layout takes a margin on slew, since rerouted nets read up to 18% slower once
# extracted than repair's estimate of them.
# where the level bounds it, the tree's skew at the slow corner is first trimmed by threshold voltage
trim_thresholds 9_eco
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
puts "eco: [misses_left] endpoints and pins to mend"

# cells and connections as they stand, to find what the repair changed
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    set pins([$net getName]) [connections $net]
  }
}

global_route -start_incremental
set record [open $report_dir/9_eco_branches.txt w]
trim_early_branches [get_clocks clk] $::env(CLOCK_TRIM_BOUND) $record
close $record
free_scan_enable
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
hold_scan_enable
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 {*}$::env(SETUP_REPAIR_TOOL_ARGS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
  {*}$::env(HOLD_REPAIR_TOOL_ARGS)

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [lindex $before($name) 2] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
adopt_new_cells
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# every net whose pins changed, or that reaches a new, resized or moved cell, is routed again
set changed {}
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lrange $before($name) 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed $net 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && (![info exists pins([$net getName])] || $pins([$net getName]) ne [connections $net])} {
    dict set changed $net 1
  }
}
foreach net [dict keys $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $touched cells new, resized or moved, [dict size $changed] nets routed again"
global_route -end_incremental

# The router can end a call on a crowded patch with markers left, and goes on from them when called again.
for {set call 1} {$call <= $::env(ECO_ROUTE_CALLS)} {incr call} {
  detailed_route \
    -output_drc $report_dir/9_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -verbose 1
  set markers [count_markers $report_dir/9_eco_drc.rpt]
  puts "detailed route: $markers violations after call $call"
  if {!$markers} {
    break
  }
}
if {$markers} {
  error "eco: $markers router markers left"
}
check_antennas -report_file $report_dir/9_eco_antennas.rpt
save_checkpoint 9_eco

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $result_dir/9_eco.spef
read_spef $result_dir/9_eco.spef
report_stage 9_eco_routed

# What the repair's routes leave, slew on a rerouted net or a path that a detour made late, is mended without
# moving a wire: the cells that drive those pins, and the cells of those paths, take the next faster threshold
# voltage, which has the same footprint and pins. Another round of repair and routing, tried instead, had a
# long net of the table's write data detour and break the slew limit by 71 ps.
proc faster_cell {inst record} {
  set faster [threshold_step [$inst getMaster] -1]
  if {$faster eq "NULL" || [$inst isDoNotTouch]} {
    return 0
  }
  puts $record "[$inst getName]: [[$inst getMaster] getName] to [$faster getName]"
  $inst swapMaster $faster
  return 1
}

proc slow_pins {} {
  free_scan_enable
  set file [file tempfile name .txt]
  close $file
  report_check_types -max_slew -max_capacitance -violators > $name
  hold_scan_enable
  set found {}
  set report [open $name]
  while {[gets $report line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend found $pin
    }
  }
  close $report
  file delete $name
  return [lsort -unique $found]
}

set record [open $report_dir/9_eco_swaps.txt w]
for {set pass 1} {$pass <= $::env(ECO_SWAP_PASSES)} {incr pass} {
  set swapped 0
  set drivers {}
  foreach pin [slow_pins] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [$driver getInst] 1
    }
  }
  foreach inst [dict keys $drivers] {
    incr swapped [faster_cell $inst $record]
  }
  foreach end [find_timing_paths -corner slow -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) \
      -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      set inst [[sta::sta_to_db_pin [get_property $point pin]] getInst]
      if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]} {
        dict set path_cells $inst 1
      }
    }
  }
  if {[info exists path_cells]} {
    foreach inst [dict keys $path_cells] {
      incr swapped [faster_cell $inst $record]
    }
    unset path_cells
  }
  puts "eco swaps, pass $pass: $swapped cells one threshold voltage faster"
  puts $record "pass $pass: $swapped cells"
  if {!$swapped} {
    break
  }
}
close $record

# Hold ends that the routed repair left under the level's floor at the fast corner, such as a scan link between
# two leaves far apart in the tree, get a hold buffer ahead of their pin, and only the nets of those buffers
# are routed again.
if {[level_setting ECO_HOLD_FLOOR] ne ""} {
  set loads {}
  foreach end [find_timing_paths -corner fast -path_delay min -slack_max $::env(ECO_HOLD_FLOOR) \
      -group_path_count 100 -endpoint_path_count 1] {
    if {[$end is_check]} {
      lappend loads [sta::sta_to_db_pin [$end pin]]
    }
  }
  set record [open $report_dir/9_eco_hold_floor.txt w]
  puts $record "fast hold ends under $::env(ECO_HOLD_FLOOR) ps after the route: [llength $loads]"
  if {[llength $loads]} {
    global_route -start_incremental
    set placed {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
      }
    }
    set changed {}
    set index 0
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      set net [$iterm getNet]
      dict set changed $net 1
      set name hold_floor_[incr index]
      insert_buffer -buffer_cell $::env(ECO_HOLD_FLOOR_CELL) -load_pins [sta::db_to_sta_pin $iterm] \
        -buffer_name $name -net_name ${name}_net -location [list [microns [$box xMin]] [microns [$box yMin]]]
      set buffer [[[$iterm getNet] getFirstOutput] getInst]
      dict set changed [$iterm getNet] 1
      puts $record "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: $::env(ECO_HOLD_FLOOR_CELL) [$buffer getName]"
    }
    adopt_new_cells
    detailed_placement
    foreach inst $placed {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach net [dict keys $changed] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    for {set call 1} {$call <= $::env(ECO_ROUTE_CALLS)} {incr call} {
      detailed_route \
        -output_drc $report_dir/9_eco_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter $::env(ROUTE_END_ITERATION) \
        -verbose 1
      set markers [count_markers $report_dir/9_eco_drc.rpt]
      puts "detailed route of the hold buffers: $markers violations after call $call"
      if {!$markers} {
        break
      }
    }
    if {$markers} {
      error "eco: $markers router markers left after the hold buffers"
    }
    check_antennas -report_file $report_dir/9_eco_antennas.rpt
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $result_dir/9_eco.spef
    read_spef $result_dir/9_eco.spef
  }
  close $record
}
save_checkpoint 9_eco

report_stage 9_eco
report_shift 9_eco
