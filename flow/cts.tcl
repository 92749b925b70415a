source [file dirname [info script]]/backend.tcl

load_checkpoint 6_detail
read_constraints
set_route_layers

set block [ord::get_db_block]

# The tree builder would put the memories' clock pins on a tree of their own, well ahead of the
# registers, so they are left out of the tree and joined to its register leaves afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[sta::is_clock $pin]} {
      dict lappend macro_clocks $inst [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "memories taken off the tree: [dict size $macro_clocks]"

# Clock gates take the tree's threshold voltage, so that gated and free branches scale alike between
# the corners.
regexp {_([A-Z]+)$} $::env(CTS_ROOT_BUFFER) -> tree_tag
set gates 0
foreach inst [$block getInsts] {
  if {[is_clock_gate [$inst getMaster]]} {
    set name [regsub {_[A-Z]+$} [[$inst getMaster] getName] _$tree_tag]
    set variant [[ord::get_db] findMaster $name]
    if {$variant eq "NULL"} {
      error "no $name for clock gate [$inst getName]"
    }
    $inst swapMaster $variant
    incr gates
  }
}
puts "clock gates in the tree's threshold voltage: $gates"

# clock trees; the builder balances the branches behind clock gates only coarsely, so they are evened out below
clock_tree_synthesis \
  -balance_levels \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$::env(CTS_TOOL_ARGS)

# register leaves of a tree, outside its clock gates: the buffers that drive flops
proc leaf_buffers {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[is_repeater $master]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![is_clock_gate $master]} {
        incr flops
      }
    }
    set driver [$net getFirstOutput]
    if {$flops && $driver ne "NULL"} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each memory gets a buffer of its own beside its clock pins, a sibling of the nearest register leaf,
# so that it is clocked with the registers and the leaf keeps its load.
set joined {}
set index 0
dict for {inst pins} $macro_clocks {
  set iterms [lmap entry $pins {lindex $entry 0}]
  set root [$block findNet [lindex $pins 0 1]]
  set box [$inst getBBox]
  lassign [center [[lindex $iterms 0] getBBox]] x y
  set best ""
  set distance 0
  foreach buffer [leaf_buffers $root] {
    lassign [center [$buffer getBBox]] bx by
    set length [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $length < $distance} {
      set best $buffer
      set distance $length
    }
  }
  if {$best eq ""} {
    error "no register leaf of [$root getName] for [$inst getName]"
  }
  set parent [[$best findITerm A] getNet]
  set loads {}
  foreach iterm $iterms {
    $iterm connect $parent
    lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  set room [expr {$::env(MACRO_HALO) + 1.0}]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set place_x [expr {[microns [$box xMin]] - $room}]
  } else {
    set place_x [expr {[microns [$box xMax]] + $room}]
  }
  insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins $loads \
    -location [list $place_x [microns $y]] -buffer_name clkmacro_$index -net_name clkmacro_net_$index
  lappend joined "[$inst getName] [[$best getMaster] getName] beside [$best getName], [format %.1f [microns $distance]] um from it"
  incr index
}
set record [open $report_dir/7_cts_macro_clocks.txt w]
puts $record [join $joined \n]
close $record

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The placement's estimate of clock wires does not follow their routes: branch against branch, it did not
# correlate at all with the extracted layout, where global routes came within 5 ps. From here on the tree
# is timed on global routes.
global_route -allow_congestion

# gated and free branches evened out
set record [open $report_dir/7_cts_branches.txt w]
foreach clock [all_clocks] {
  balance_clock $clock $record global_routing clock_pad [level_setting CLOCK_TREE_SPREAD]
}
close $record

adopt_new_cells
detailed_placement
global_route -allow_congestion
estimate_parasitics -global_routing
report_stage 7_cts_tree

# repair with both corners loaded
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  {*}$::env(SETUP_REPAIR_TOOL_ARGS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
  {*}$::env(HOLD_REPAIR_TOOL_ARGS)
adopt_new_cells
detailed_placement
check_placement -verbose
global_route -allow_congestion
estimate_parasitics -global_routing
report_stage 7_cts
report_shift 7_cts

save_checkpoint 7_cts
