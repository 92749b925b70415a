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

# where the level bounds it, the tree's skew at the slow corner is first trimmed by threshold voltage
trim_thresholds 9_eco
set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set misses [electrical_violations]
foreach corner {slow fast} {
  foreach {side margin} [list max $setup_margin min $hold_margin] {
    incr misses [llength [find_timing_paths -corner $corner -path_delay $side -slack_max $margin \
      -group_path_count 1000000 -endpoint_path_count 1]]
  }
}
puts "eco: $misses endpoints and pins to mend"

if {$misses} {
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
  repair_limits
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$::env(SETUP_REPAIR_TOOL_ARGS)
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) {*}$::env(HOLD_REPAIR_TOOL_ARGS)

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
  set calls [expr {[info exists ::env(ECO_ROUTE_CALLS)] ? $::env(ECO_ROUTE_CALLS) : 3}]
  for {set call 1} {$call <= $calls} {incr call} {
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

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $result_dir/9_eco.spef
  read_spef $result_dir/9_eco.spef
} else {
  save_checkpoint 9_eco
  file copy -force $result_dir/8_route.spef $result_dir/9_eco.spef
}
report_stage 9_eco
report_shift 9_eco
