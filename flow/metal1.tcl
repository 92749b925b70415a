source [file dirname [info script]]/backend.tcl

# the base's routed layout, as its own stages left it
read_timing_views
read_db $::env(METAL1_START)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
source $::env(METAL1_QUERY)

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "metal1: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal1: no net $name"
  }
  return $net
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal1: no pin $pin on [plain_name $inst]"
  }
  return $iterm
}

# the endpoints of the change, timed on the base's own parasitics first
set endpoints {}
foreach cause $metal1_causes {
  lappend endpoints [pin_of [find_inst [lindex $cause 0]] D]
}
lappend endpoints [pin_of [find_inst $metal1_read_bit] D]

proc report_change {file} {
  global endpoints
  set channel [open $file w]
  foreach iterm $endpoints {
    set pin [get_pins "[plain_name [$iterm getInst]]/D"]
    foreach {corner side} {slow max fast min slow min} {
      set path [find_timing_paths -corner $corner -path_delay $side -to $pin -group_path_count 1]
      set line "[plain_name [$iterm getInst]]/D $corner [expr {$side eq "max" ? "setup" : "hold"}]:\
        [format %.1f [get_property $path slack]] ps"
      puts $channel $line
      puts $line
    }
  }
  close $channel
  file delete $file.paths
  foreach iterm $endpoints {
    report_checks -corner slow -path_delay max -to [get_pins "[plain_name [$iterm getInst]]/D"] -fields {cap slew} -digits 1 \
      >> $file.paths
  }
}
read_spef $::env(METAL1_SPEF)
report_change $report_dir/metal1_before.txt

# spare kits: the cells named spare_GROUP_NUMBER_*, and a gate is free while every input hangs on the kit's tie
set kits {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[a-z0-9]+_[0-9]+)_(tie|[0-9]+_([a-z0-9]+))$} [$inst getName] -> kit - type]} {
    if {$type eq ""} {
      dict set tie $kit [[pin_of $inst L] getNet]
    } else {
      dict lappend kits $kit [list $inst $type]
    }
  }
}
proc free_gates {kit type} {
  global kits tie
  set free {}
  foreach entry [dict get $kits $kit] {
    lassign $entry inst kind
    if {$kind ne $type} {
      continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne [dict get $tie $kit]} {
        set tied 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set tied 0
      }
    }
    if {$tied} {
      lappend free $inst
    }
  }
  return $free
}

# Functions that the change needs: for each CAUSE register fed without an inverter an AND2 of its old data
# and the COMMIT complement, with one INV for that complement; for one fed by an inverter a NOR2 of that
# inverter's input and COMMIT; and a NAND2 for the ID bit. The complement is not taken from the COMMIT
# register's QN, whose net runs on M6 and M7 and would be routed again whole with a new pin. A kit gate makes a function with its other inputs
# left on the kit's tie: an AND2 from AO22 (B1 and B2 low) or from a NAND2 and an INV, a NAND2 from NAND2 or
# OAI21 (A2 low), an INV from INV or NOR2 (B low). Each maker lists the cell and its pins in the order of
# the function's inputs.
set makers [dict create \
  inv {invx2 {A} nor2x1 {A}} \
  nand {nand2x1 {A B} oai21x1 {A1 B}} \
  nor {nor2x1 {A B}} \
  and {ao22x1 {A1 A2}}]
proc pop_gate {free_name choices} {
  upvar $free_name free
  foreach {type pins} $choices {
    if {[llength $free($type)]} {
      set inst [lindex $free($type) 0]
      set free($type) [lrange $free($type) 1 end]
      return [list $inst $pins]
    }
  }
  return ""
}
# the kit's gates for every function, or nothing where the kit cannot make them all
proc plan_kit {kit} {
  global metal1_causes makers
  foreach type {invx2 nand2x1 nor2x1 oai21x1 ao22x1} {
    set free($type) [free_gates $kit $type]
  }
  set plan [dict create]
  foreach cause $metal1_causes {
    lassign $cause name data source driver
    if {$source ne ""} {
      set gate [pop_gate free [dict get $makers nor]]
      if {$gate eq ""} {
        return ""
      }
      dict set plan $name [list nor $gate]
    }
  }
  set gate [pop_gate free [dict get $makers nand]]
  if {$gate eq ""} {
    return ""
  }
  dict set plan id [list nand $gate]
  set complement 0
  foreach cause $metal1_causes {
    lassign $cause name data source driver
    if {$source ne ""} {
      continue
    }
    set complement 1
    set gate [pop_gate free [dict get $makers and]]
    if {$gate ne ""} {
      dict set plan $name [list and $gate]
      continue
    }
    set first [pop_gate free [dict get $makers nand]]
    set second [pop_gate free [dict get $makers inv]]
    if {$first eq "" || $second eq ""} {
      return ""
    }
    dict set plan $name [list nand_inv $first $second]
  }
  if {$complement} {
    set gate [pop_gate free [dict get $makers inv]]
    if {$gate eq ""} {
      return ""
    }
    dict set plan commit_low [list inv $gate]
  }
  return $plan
}

# All gates come from the nearest kit that can make every function, measured from the middle of the cells to
# rewire, so that the change's nets stay short. With gates of two kits, 12 um apart up the east strip, the
# router took M6 and M7 for three of them (run clean18), where the masks from V5 up are the base's.
set xs {}
set ys {}
foreach iterm $endpoints {
  set box [[$iterm getInst] getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
set by_distance {}
foreach kit [dict keys $kits] {
  set box [[lindex [lindex [dict get $kits $kit] 0] 0] getBBox]
  lappend by_distance [list $kit [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]]
}
set plan ""
foreach entry [lsort -integer -index 1 $by_distance] {
  lassign $entry kit distance
  set plan [plan_kit $kit]
  if {$plan ne ""} {
    set chosen $kit
    puts "metal1: kit $kit, [format %.1f [microns $distance]] um from the cells to rewire"
    break
  }
}
if {$plan eq ""} {
  error "metal1: no spare kit can make the change's functions alone"
}
dict for {key entry} $plan {
  puts "metal1: [lindex $entry 0] for $key: [join [lmap gate [lrange $entry 1 end] {[lindex $gate 0] getName}] {, }]"
}

# every net whose pins change is routed again
set changed {}
proc touch {net} {
  global changed
  dict set changed $net 1
}
set cut {}
proc detach {iterm} {
  global cut
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    touch $net
    dict set cut $net 1
    $iterm disconnect
  }
}
proc attach {iterm net} {
  detach $iterm
  $iterm connect $net
  touch $net
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

set_route_layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(METAL1_TOP_LAYER)
global_route -start_incremental

# the gates leave the kit's tie, and lose the protection that kept repair off them
set used {}
set commit [find_net $metal1_commit_high]
dict for {key entry} $plan {
  foreach gate [lrange $entry 1 end] {
    [lindex $gate 0] setDoNotTouch 0
  }
}
[dict get $tie $chosen] setDoNotTouch 0

# a gate of the plan takes its inputs on its function's pins and drives the output net
proc wire_gate {gate inputs output} {
  global used
  lassign $gate inst pins
  foreach pin $pins net $inputs {
    attach [pin_of $inst $pin] $net
  }
  attach [pin_of $inst Y] $output
  lappend used $inst
}
proc cause_net {name suffix} {
  return [new_net metal1_[string map {. _ [ _ ] ""} [lindex [split $name \$] 0]]_$suffix]
}

# CAUSE clears at the end of COMMIT: each register's D takes the old value gated by the COMMIT complement
if {[dict exists $plan commit_low]} {
  set commit_low [new_net metal1_commit_low]
  wire_gate [lindex [dict get $plan commit_low] 1] [list $commit] $commit_low
}
foreach cause $metal1_causes {
  lassign $cause name data source driver
  set data_net [find_net $data]
  set driver_pin [pin_of [find_inst $driver] Y]
  if {[$driver_pin getNet] ne $data_net} {
    error "metal1: $driver does not drive $data"
  }
  detach $driver_pin
  set entry [dict get $plan $name]
  switch [lindex $entry 0] {
    nor {
      wire_gate [lindex $entry 1] [list [find_net $source] $commit] $data_net
    }
    and {
      set raw [cause_net $name next]
      attach $driver_pin $raw
      wire_gate [lindex $entry 1] [list $raw $commit_low] $data_net
    }
    nand_inv {
      set raw [cause_net $name next]
      set inverted [new_net [$raw getName]_low]
      attach $driver_pin $raw
      wire_gate [lindex $entry 1] [list $raw $commit_low] $inverted
      wire_gate [lindex $entry 2] [list $inverted] $data_net
    }
  }
}

# ID revision 0x11: bit 12 of the read data is also high for the ID address
set read_net [find_net $metal1_read_data]
set read_driver [pin_of [find_inst $metal1_read_driver] Y]
if {[$read_driver getNet] ne $read_net} {
  error "metal1: $metal1_read_driver does not drive $metal1_read_data"
}
detach $read_driver
wire_gate [lindex [dict get $plan id] 1] [list [find_net $metal1_read_low] [find_net $metal1_not_id]] $read_net

# the kit's gates that stay unused keep their tie and protection
[dict get $tie $chosen] setDoNotTouch 1

set record [open $report_dir/metal1_spares.txt w]
foreach inst $used {
  set box [$inst getBBox]
  set line "[$inst getName] [[$inst getMaster] getName] [[$inst getGroup] getName] [format %.2f [microns [$box xMin]]] [format %.2f [microns [$box yMin]]]"
  puts $record $line
  puts "metal1: spare $line"
}
close $record

# Only the touched nets are routed again. A net that lost a pin loses its wires; one that only gained a pin
# keeps them for the router to start from. Routed anew from its driver 19 um away, the ID bit's input took
# M6 and M7 over the east strip's full M2 and M4.
set record [open $report_dir/metal1_nets.txt w]
foreach net [dict keys $changed] {
  if {[dict exists $cut $net] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $record [$net getName]
}
close $record
puts "metal1: [llength $used] spare gates used, [dict size $changed] nets routed again"
global_route -end_incremental

# The change's nets are routed first, without timing, so that they keep to their guides' layers where they
# can; routed by slack, the ID bit's output took M6 and M7.
detailed_route \
  -output_drc $report_dir/metal1_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  {*}$::env(METAL1_ROUTE_TOOL_ARGS) [lmap net [dict keys $changed] {$net getName}] \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -verbose 1
set markers [count_markers $report_dir/metal1_drc.rpt]
puts "detailed route: $markers violations"
if {$markers} {
  error "metal1: $markers router markers, listed in $report_dir/metal1_drc.rpt"
}
check_antennas -report_file $report_dir/metal1_antennas.rpt
check_placement -verbose

save_checkpoint 11_metal1
write_def $::env(FINAL_DEF)
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(FINAL_NETLIST)

# the change's endpoints again, on this layout's own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $result_dir/11_metal1.spef
read_spef $result_dir/11_metal1.spef
report_change $report_dir/metal1_after.txt
report_stage 11_metal1
