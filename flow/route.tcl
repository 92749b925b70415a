source [file dirname [info script]]/backend.tcl

load_checkpoint 7_cts
set ::clock_tree_built 1
read_constraints
set_route_layers

# global route; the first one only gives the repair its wires, and the second stops the stage on any overflow,
# with the congested edges in the report
global_route -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage 8_route_global

# The routes shift the branches of a tree by up to 20 ps against the placement's estimate, so they are
# evened out again on the global routes.
set record [open $report_dir/8_route_branches.txt w]
foreach clock [all_clocks] {
  balance_clock $clock $record global_routing clock_route_pad [level_setting CLOCK_ROUTE_SPREAD]
}
close $record

# repair on the global routes, then route again from scratch, which is quick here and leaves less
# overflow than an incremental update
repair_limits
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  {*}$::env(SETUP_REPAIR_TOOL_ARGS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
  {*}$::env(HOLD_REPAIR_TOOL_ARGS)
adopt_new_cells
detailed_placement
check_placement -verbose
global_route -congestion_report_file $report_dir/8_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 8_route_repaired

# A route that misses setup by far is not worth the detailed route.
lassign [corner_slack slow max] worst
if {$worst < $::env(ROUTE_SLACK_FLOOR)} {
  error "setup misses by $worst ps on the global routes, beyond $::env(ROUTE_SLACK_FLOOR) ps"
}

# ASAP7's technology LEF has no antenna rules, and the kit has no diode, so only bridges can mend one
if {[check_antennas]} {
  repair_antennas -jumper_only
  if {[check_antennas]} {
    error "antenna violations left on the global routes"
  }
}

# A track of the layer above that runs just inside a memory's pin edge takes the pins' vias, whose enclosure
# then comes too close to the ends of the memory's own supply stripes (one table of four, by where the
# floorplan puts it). Such tracks are blocked along the pins, so that the pins leave sideways first.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set edges {}
set blocked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} {
          continue
        }
        set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
        set pin [$iterm getBBox]
        set edge [expr {abs([$pin xMax] - [$box xMax]) < abs([$pin xMin] - [$box xMin]) ? [$box xMax] : [$box xMin]}]
        dict lappend edges [list $inst $above $edge] [$pin yMin] [$pin yMax]
      }
    }
  }
}
dict for {key spans} $edges {
  lassign $key inst above edge
  set pitch [$above getPitch]
  set half [expr {[$above getWidth] / 2}]
  set inward [expr {$edge == [[$inst getBBox] xMax] ? -1 : 1}]
  foreach track [[$block findTrackGrid $above] getGridX] {
    set depth [expr {($track - $edge) * $inward}]
    if {$depth >= 0 && $depth < $pitch} {
      odb::dbObstruction_create $block $above [expr {$track - $half}] [tcl::mathfunc::min {*}$spans] \
        [expr {$track + $half}] [tcl::mathfunc::max {*}$spans]
      incr blocked
    }
  }
}
puts "tracks blocked along memory pin edges: $blocked"

detailed_route \
  -output_drc $report_dir/8_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -verbose 1
puts "detailed route: [count_markers $report_dir/8_route_drc.rpt] violations"
check_antennas -report_file $report_dir/8_route_antennas.rpt

# extraction drops the router's patches, so the layout is saved first
save_checkpoint 8_route

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $result_dir/8_route.spef
read_spef $result_dir/8_route.spef
report_stage 8_route
report_shift 8_route
