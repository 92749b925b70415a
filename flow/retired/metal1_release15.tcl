# Release 1.5's metal ECO, flow/metal1.tcl as it stood at commit b76b8aa (release 1.5), kept outside the
# build and CI. It runs at that commit, as flow/metal1.tcl, on release 1.5's base layout; the base laid out
# again with the abort mend takes the present flow/metal1.tcl (runs/signoff-abort.rst, section Metal revision).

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

# gates needed: NOR2 for a register fed by an inverter, NAND2 and INV for one that is not, an INV for the
# COMMIT register's complement, and a NAND2 for the ID bit
set need [dict create invx2 0 nand2x1 1 nor2x1 0]
foreach cause $metal1_causes {
  if {[lindex $cause 2] eq ""} {
    dict incr need nand2x1
    dict incr need invx2
  } else {
    dict incr need nor2x1
  }
}
if {[dict get $need nand2x1] > 1} {
  dict incr need invx2
}

# the nearest kit with enough free gates, measured from the middle of the cells to rewire
set xs {}
set ys {}
foreach iterm $endpoints {
  set box [[$iterm getInst] getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
set chosen ""
foreach kit [dict keys $kits] {
  set enough 1
  dict for {type count} $need {
    if {[llength [free_gates $kit $type]] < $count} {
      set enough 0
    }
  }
  if {!$enough} {
    continue
  }
  set box [[lindex [lindex [dict get $kits $kit] 0] 0] getBBox]
  set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
  if {$chosen eq "" || $distance < $best} {
    set chosen $kit
    set best $distance
  }
}
if {$chosen eq ""} {
  error "metal1: no spare kit has $need free"
}
puts "metal1: kit $chosen, [format %.1f [microns $best]] um from the cells to rewire"

foreach type [dict keys $need] {
  set pool($type) [free_gates $chosen $type]
}
proc take {type} {
  global pool used
  set inst [lindex $pool($type) 0]
  set pool($type) [lrange $pool($type) 1 end]
  lappend used $inst
  return $inst
}

# every net whose pins change is routed again
set changed {}
proc touch {net} {
  global changed
  dict set changed $net 1
}
proc detach {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    touch $net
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
set commit_low ""
foreach type {invx2 nand2x1 nor2x1} {
  foreach inst $pool($type) {
    $inst setDoNotTouch 0
  }
}
[dict get $tie $chosen] setDoNotTouch 0

# CAUSE clears at the end of COMMIT: each register's D takes the old value gated by the COMMIT complement
foreach cause $metal1_causes {
  lassign $cause name data source driver
  set data_net [find_net $data]
  set driver_pin [pin_of [find_inst $driver] Y]
  if {[$driver_pin getNet] ne $data_net} {
    error "metal1: $driver does not drive $data"
  }
  detach $driver_pin
  if {$source ne ""} {
    set gate [take nor2x1]
    attach [pin_of $gate A] [find_net $source]
    attach [pin_of $gate B] $commit
    attach [pin_of $gate Y] $data_net
  } else {
    if {$commit_low eq ""} {
      set inverter [take invx2]
      set commit_low [new_net metal1_commit_low]
      attach [pin_of $inverter A] $commit
      attach [pin_of $inverter Y] $commit_low
    }
    set raw [new_net metal1_[string map {. _ [ _ ] ""} [lindex [split $name \$] 0]]_next]
    set inverted [new_net [$raw getName]_low]
    attach $driver_pin $raw
    set gate [take nand2x1]
    attach [pin_of $gate A] $raw
    attach [pin_of $gate B] $commit_low
    attach [pin_of $gate Y] $inverted
    set inverter [take invx2]
    attach [pin_of $inverter A] $inverted
    attach [pin_of $inverter Y] $data_net
  }
}

# ID revision 0x11: bit 12 of the read data is also high for the ID address
set read_net [find_net $metal1_read_data]
set read_driver [pin_of [find_inst $metal1_read_driver] Y]
if {[$read_driver getNet] ne $read_net} {
  error "metal1: $metal1_read_driver does not drive $metal1_read_data"
}
detach $read_driver
set gate [take nand2x1]
attach [pin_of $gate A] [find_net $metal1_read_low]
attach [pin_of $gate B] [find_net $metal1_not_id]
attach [pin_of $gate Y] $read_net

# gates of the kit that stay unused keep their tie and protection
foreach type [dict keys $need] {
  foreach inst $pool($type) {
    $inst setDoNotTouch 1
  }
}
[dict get $tie $chosen] setDoNotTouch 1

set record [open $report_dir/metal1_spares.txt w]
foreach inst $used {
  set box [$inst getBBox]
  set line "[$inst getName] [[$inst getMaster] getName] [[$inst getGroup] getName] [format %.2f [microns [$box xMin]]] [format %.2f [microns [$box yMin]]]"
  puts $record $line
  puts "metal1: spare $line"
}
close $record

# the touched nets' wires go, and only they are routed again, on the lowest layers
set record [open $report_dir/metal1_nets.txt w]
foreach net [dict keys $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $record [$net getName]
}
close $record
puts "metal1: [llength $used] spare gates used, [dict size $changed] nets routed again"
global_route -end_incremental

detailed_route \
  -output_drc $report_dir/metal1_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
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
