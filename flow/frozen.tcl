source [file dirname [info script]]/load.tcl

read_physical
read_timing_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set base_def $::env(FROZEN_BASE_DEF)

# region labels of the new netlist, before any cell of the base joins it
source [file dirname [info script]]/labels.tcl

interp recursionlimit {} 100000
foreach inst [$block getInsts] {
  set named [name_label [plain_name $inst]]
  if {$named ne "" || [[$inst getMaster] isBlock]} {
    set label($inst) [expr {$named eq "" ? "shared" : $named}]
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    cone_label $inst
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# base floorplan
# Reading the base's DEF as a floorplan also joins pins to the nets of its NETS section and keeps its blockages,
# so a copy goes in without those, without the cells of the old netlist and without the regions, which are made
# below. Only its fixed components stay: the macros and the taps.
set start_def $result_dir/2_grid_start.def
set input [open $base_def]
set output [open $start_def w]
set section ""
set statement ""
set kept {}
set fixed {}
set base_pins {}
set supply_nets {}
set regions {}
set groups {}
while {[gets $input line] >= 0} {
  if {$section eq ""} {
    if {[regexp {^(COMPONENTS|PINS|SPECIALNETS|NETS|REGIONS|GROUPS|BLOCKAGES) \d+ ;} $line -> section]} {
      set statement ""
      if {$section in {PINS SPECIALNETS}} {
        puts $output $line
      }
    } else {
      puts $output $line
    }
    continue
  }
  if {$line eq "END $section"} {
    if {$section eq "COMPONENTS"} {
      puts $output "COMPONENTS [llength $kept] ;"
      foreach entry $kept {
        puts $output $entry
      }
    }
    if {$section in {COMPONENTS PINS SPECIALNETS}} {
      puts $output $line
    }
    set section ""
    continue
  }

  # supply wiring goes through line by line
  if {$section eq "SPECIALNETS"} {
    puts $output $line
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set supply_net $name
    }
    if {[regexp {\+ USE (\w+)} $line -> use]} {
      dict set supply_nets $supply_net $use
    }
    continue
  }
  if {$section eq "NETS" || $section eq "BLOCKAGES"} {
    continue
  }
  if {$section eq "PINS"} {
    puts $output $line
  }
  append statement " " [string trim $line]
  if {![string match {*;} $statement]} {
    continue
  }
  set words [regexp -all -inline {\S+} $statement]
  set statement ""
  switch $section {
    COMPONENTS {
      if {[lsearch -exact $words FIXED] >= 0} {
        lappend kept "    [join $words]"
        lappend fixed [lindex $words 1] [lindex $words 2]
      }
    }
    PINS {
      set net [lindex $words [expr {[lsearch -exact $words NET] + 1}]]
      dict set base_pins [lindex $words 1] [list $net [expr {[lsearch -exact $words SPECIAL] >= 0}] \
        [lindex $words [expr {[lsearch -exact $words DIRECTION] + 1}]] [lindex $words [expr {[lsearch -exact $words USE] + 1}]]]
    }
    REGIONS {
      set boxes {}
      foreach {- x0 y0 x1 y1} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} [join $words]] {
        lappend boxes [list $x0 $y0 $x1 $y1]
      }
      set type INCLUSIVE
      if {[set at [lsearch -exact $words TYPE]] >= 0} {
        set type [dict get {FENCE EXCLUSIVE GUIDE SUGGESTED} [lindex $words [expr {$at + 1}]]]
      }
      dict set regions [lindex $words 1] [list $type $boxes]
    }
    GROUPS {
      if {[set at [lsearch -exact $words REGION]] >= 0} {
        dict set groups [lindex $words 1] [lindex $words [expr {$at + 1}]]
      }
    }
  }
}
close $input
close $output
if {![dict size $base_pins] || ![dict size $supply_nets] || ![llength $kept]} {
  error "$base_def holds no floorplan: [dict size $base_pins] pins, [dict size $supply_nets] supply nets,\
    [llength $kept] fixed components"
}

# ports of the new netlist must be the base's, one to one
set faults {}
foreach bterm [$block getBTerms] {
  set name [plain_name $bterm]
  set port($name) 1
  if {![dict exists $base_pins $name]} {
    lappend faults "port $name has no pin in the base"
  }
}
dict for {name pin} $base_pins {
  lassign $pin net special direction use
  if {![info exists port($name)] && !$special} {
    lappend faults "pin $name of the base is no port of the netlist"
  }
}

# supply nets and their pins, and the base's taps, which the netlist lacks
dict for {name use} $supply_nets {
  if {[set net [$block findNet $name]] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $use
}
dict for {name pin} $base_pins {
  lassign $pin net_name special direction use
  if {!$special || [$block findBTerm $name] ne "NULL"} {
    continue
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend faults "supply pin $name is on $net_name, which is no supply net of the base"
    continue
  }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSpecial
  $bterm setSigType $use
  $bterm setIoType $direction
}
foreach {name master_name} $fixed {
  set master [$db findMaster $master_name]
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    if {[$inst getMaster] ne $master} {
      lappend faults "$name is [[$inst getMaster] getName] in the netlist and $master_name in the base"
    }
  } elseif {$master eq "NULL" || [$master isBlock]} {
    lappend faults "fixed $master_name $name of the base is not in the netlist"
  } else {
    odb::dbInst_create $block $master $name
  }
}
foreach fault [lrange $faults 0 19] {
  puts "frozen start: $fault"
}
if {[llength $faults]} {
  error "[llength $faults] differences between the netlist and the base floorplan in $base_def"
}

read_def -floorplan_initialize $start_def

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
foreach {name master_name} $fixed {
  if {![[$block findInst $name] isFixed]} {
    lappend unplaced $name
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] pins and fixed cells not placed from the base: [lrange $unplaced 0 9]"
}

# regions and groups on the base's boxes, each holding the cells labeled to it
# The base's blockage in the east strip, kept there for the whitening filter, is left out.
dict for {name region_spec} $regions {
  lassign $region_spec type boxes
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
}
dict for {name region_name} $groups {
  set group($region_name) [odb::dbGroup_create [$block findRegion $region_name] $name]
}
dict for {name -} $regions {
  set members($name) 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![info exists label($inst)]} {
    continue
  }
  if {[regexp {^pair([0-9]+)$} $label($inst) -> pair]} {
    set name lane$pair
  } elseif {$label($inst) in {engine east}} {
    set name east
  } elseif {$label($inst) eq "passthru"} {
    set name passthru
  } else {
    continue
  }
  if {![info exists group($name)]} {
    error "the base has no group in region $name for [plain_name $inst]"
  }
  $group($name) addInst $inst
  incr members($name)
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set record [open $report_dir/frozen.txt w]
puts $record "base $base_def"
puts $record "die [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
puts $record "rows [llength [$block getRows]]"
puts $record "pins [llength [$block getBTerms]]"
puts $record "cell_area [format %.1f $cell_area]"
puts $record "fixed_cells [expr {[llength $fixed] / 2}]"
dict for {name -} $supply_nets {
  set shapes 0
  foreach wire [[$block findNet $name] getSWires] {
    incr shapes [llength [$wire getWires]]
  }
  puts $record "${name}_shapes $shapes"
}
puts $record "blockages [llength [$block getBlockages]]"
foreach name [lsort [array names members]] {
  puts $record "${name}_cells $members($name)"
}
close $record

check_layout
save_checkpoint 2_grid
