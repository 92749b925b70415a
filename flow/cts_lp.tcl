# Clock tree stage of the low-power revision dpd_lp: the speed grade's stage (flow/cts_fast.tcl) with smaller
# buffers at the sink clusters, and memories whose clocks pass their own clock gates.
source [file dirname [info script]]/backend.tcl

load_checkpoint 6_detail
read_constraints
set_route_layers

set block [ord::get_db_block]

# The tree builder would put the memories' clock pins on a tree of their own, well ahead of the
# registers, so they are left out of the tree and joined to its register leaves afterwards.
set macro_clocks {}
set memory_gates {}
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
    if {![sta::is_clock $pin]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_clock_gate [[$driver getInst] getMaster]]} {
      set gate [$driver getInst]
      if {[dict exists $memory_gates $gate]} {
        continue
      }
      set gate_clock [$gate findITerm CLK]
      dict set memory_gates $gate [list $inst [[$gate_clock getNet] getName]]
      $gate_clock disconnect
      continue
    }
    dict lappend macro_clocks $inst [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "memory clock gates taken off the tree: [dict size $memory_gates]"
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

# A level can give the memories' own gates a stronger drive, since each drives a macro clock pin of 25 fF.
if {[info exists ::env(MEMORY_GATE_DRIVE)] && $::env(MEMORY_GATE_DRIVE) ne ""} {
  dict for {gate entry} $memory_gates {
    set name [regsub {^ICGx[0-9]+} [[$gate getMaster] getName] ICG$::env(MEMORY_GATE_DRIVE)]
    set variant [[ord::get_db] findMaster $name]
    if {$variant eq "NULL"} {
      error "no $name for memory clock gate [$gate getName]"
    }
    $gate swapMaster $variant
  }
  puts "memory clock gates of drive $::env(MEMORY_GATE_DRIVE): [dict size $memory_gates]"
}

# clock trees; the builder balances the branches behind clock gates only coarsely, so they are evened out below
clock_tree_synthesis \
  -balance_levels \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) \
  {*}$::env(CTS_TOOL_ARGS)

# The builder can leave its root buffer far from the clock port, on a long port wire that the port's driver
# charges alone. Such a root moves beside its port, into the nearest region, because the legalizer pulls a
# cell back into the region that the builder filed it under.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_property $source name]]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
      continue
    }
    set root [[lindex $loads 0] getInst]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set box [$root getBBox]
    set far [expr {abs(([$box xMin] + [$box xMax]) / 2 - [$pin xCenter]) + abs(([$box yMin] + [$box yMax]) / 2 - [$pin yCenter])}]
    if {[microns $far] <= $::env(CTS_ROOT_DISTANCE)} {
      continue
    }
    set width [[$root getMaster] getWidth]
    set height [[$root getMaster] getHeight]
    set nearest ""
    foreach group [$block getGroups] {
      set region [$group getRegion]
      if {$region eq "NULL" || [$region getRegionType] eq "EXCLUSIVE"} {
        continue
      }
      foreach area [$region getBoundaries] {
        set x [expr {min(max([$pin xCenter], [$area xMin]), [$area xMax] - $width)}]
        set y [expr {min(max([$pin yCenter], [$area yMin]), [$area yMax] - $height)}]
        set distance [expr {abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set home [list $group $x $y]
        }
      }
    }
    if {$nearest eq ""} {
      set core [$block getCoreArea]
      set home [list NULL [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - $width)}] \
        [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - $height)}]]
    }
    lassign $home group x y
    if {[$root getGroup] ne "NULL"} {
      [$root getGroup] removeInst $root
    }
    if {$group ne "NULL"} {
      $group addInst $root
    }
    $root setLocation $x $y
    puts "root [$root getName] of [get_name $clock] moved from [format %.1f [microns $far]] um to beside its port"
  }
}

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
# A memory behind a clock gate of its own has no buffer: the gate joins the parent of the register leaf
# nearest to it, and so clocks the memory about when the leaves clock their registers.
dict for {gate entry} $memory_gates {
  lassign $entry memory root_name
  set root [$block findNet $root_name]
  lassign [center [$gate getBBox]] x y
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
    error "no register leaf of $root_name for [$gate getName]"
  }
  [$gate findITerm CLK] connect [[$best findITerm A] getNet]
  lappend joined "[$memory getName] through [$gate getName] beside [$best getName], [format %.1f [microns $distance]] um from it"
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

# chains reordered by leaf where the level asks for it
if {[info exists ::env(SCAN_RESTITCH)] && $::env(SCAN_RESTITCH)} {
  source [file dirname [info script]]/restitch.tcl
}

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
