set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set result_dir $::env(RESULTS_DIR)
set report_dir $::env(REPORTS_DIR)
file mkdir $result_dir $report_dir

set_thread_count $::env(NUM_CORES)

proc vt_tag {vt} {
  return [string map {VT ""} $vt]
}

proc read_physical {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  foreach macro $::env(MACRO_NAMES) {
    read_lef $platform/lef/$macro.lef
  }
}

# slow corner for setup, fast corner for hold
proc read_timing_views {} {
  global lib_dir
  define_corners slow fast
  foreach {corner tag} [list slow $::env(SLOW_CORNER) fast $::env(FAST_CORNER)] {
    foreach vt $::env(ASAP7_USE_VT) {
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro $::env(MACRO_NAMES) {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

proc load_checkpoint {name} {
  global result_dir
  read_timing_views
  read_db $result_dir/$name.odb
}

# A query in the constraints that finds nothing only warns, and the constraint then applies to nothing, so
# while the file is read each pattern of each query must match an object of its own.
set object_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {query args} {
  set found [::loose_$query {*}$args]
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-quiet -of_objects}} {
      return $found
    } elseif {$word in {-filter -hsc}} {
      lappend options $word [lindex $args [incr index]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  foreach pattern $patterns {
    if {![llength [::loose_$query {*}$options -quiet $pattern]]} {
      error "constraint matches nothing: $query $args finds no object for $pattern"
    }
  }
  return $found
}

proc read_sdc_strict {file} {
  global object_queries
  foreach query $object_queries {
    rename ::$query ::loose_$query
    interp alias {} ::$query {} strict_query $query
  }
  try {
    read_sdc $file
  } finally {
    foreach query $object_queries {
      rename ::$query {}
      rename ::loose_$query ::$query
    }
  }
}

proc read_constraints {} {
  global platform
  read_sdc_strict $::env(SDC_FILE)
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)
}

# The functional constraints hold the scan enable by case analysis, which hides the slew of its tree and
# keeps that tree out of the repair, while sign-off checks its limits in every mode. Limits are repaired
# and counted with it free, and the constraints are then read again.
proc free_scan_enable {} {
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
}

proc hold_scan_enable {} {
  read_sdc $::env(SDC_FILE)
}

proc repair_limits {} {
  free_scan_enable
  repair_design
  hold_scan_enable
}

proc save_checkpoint {name} {
  global result_dir
  write_db $result_dir/$name.odb
  write_def $result_dir/$name.def
  write_verilog $result_dir/$name.v
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# New cells join no group, and the legalizer keeps a cell of no group out of every region: it would push the
# pass-through's buffers out of its fence, and the buffers that placement, the clock tree and repair put inside a
# column to the channels, which then overflow and send cells 100 um or more away. A cell of no group whose nets stay
# among the fence's cells and the ports joins the fence, and any other the nearest lane column or east strip.
# Joining by nets alone would take port buffers from their pins to the column of the cells that they drive.
proc adopt_new_cells {} {
  set block [ord::get_db_block]
  set fences {}
  set boxes {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      dict set fences $group 1
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set free {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] && ![$inst isFixed]} {
      lappend free $inst
    }
  }

  # free cells that meet on a net stand or fall together, so that a chain of new buffers can join the fence
  foreach inst $free {
    dict set loose $inst 1
  }
  set rest {}
  foreach inst $free {
    if {[info exists seen($inst)]} {
      continue
    }
    set seen($inst) 1
    set cluster [list $inst]
    set groups {}
    for {set index 0} {$index < [llength $cluster]} {incr index} {
      foreach iterm [[lindex $cluster $index] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {[dict exists $loose $other_inst]} {
            if {![info exists seen($other_inst)]} {
              set seen($other_inst) 1
              lappend cluster $other_inst
            }
          } elseif {[$other_inst getGroup] ne "NULL"} {
            dict set groups [$other_inst getGroup] 1
          }
        }
      }
    }
    set group [lindex [dict keys $groups] 0]
    if {[dict size $groups] == 1 && [dict exists $fences $group]} {
      foreach member $cluster {
        $group addInst $member
      }
    } else {
      lappend rest {*}$cluster
    }
  }
  set free $rest

  foreach inst $free {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach region_box $boxes {
      lassign $region_box x0 y0 x1 y1 group
      set distance [expr {max($x0 - $x, $x - $x1, 0) + max($y0 - $y, $y - $y1, 0)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set home $group
      }
    }
    if {$nearest ne ""} {
      $home addInst $inst
    }
  }
  foreach group [$block getGroups] {
    puts "group [$group getName]: [llength [$group getInsts]] cells"
  }
}

# every gap that check_setup finds stops the stage; before the stitch the scan inputs may still be open
proc check_timing_setup {stage {open_scan_inputs 0}} {
  global report_dir
  set block [ord::get_db_block]
  set waiting {}
  if {$open_scan_inputs} {
    foreach inst [$block getInsts] {
      set pin [$inst findITerm SI]
      if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
        dict set waiting "[plain_name $inst]/SI" 1
      }
    }
  }
  set unconstrained $report_dir/${stage}_unconstrained.txt
  set other $report_dir/${stage}_check_setup.txt
  check_setup -verbose -unconstrained_endpoints > $unconstrained
  check_setup -verbose -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks > $other

  set endpoints {}
  set channel [open $unconstrained]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> pin] && ![dict exists $waiting $pin]} {
      lappend endpoints $pin
    }
  }
  close $channel
  set gaps {}
  set channel [open $other]
  set header ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s+(\S.*?)\s*$} $line -> item]} {
      lappend gaps "$item ($header)"
    } elseif {[string trim $line] ne ""} {
      set header [string trim $line]
    }
  }
  close $channel

  foreach pin [lrange $endpoints 0 19] {
    puts "unconstrained endpoint: $pin"
  }
  foreach gap [lrange $gaps 0 19] {
    puts "constraint gap: $gap"
  }
  if {[llength $endpoints] || [llength $gaps]} {
    error "timing setup in $::env(SDC_FILE): [llength $endpoints] unconstrained endpoints and [llength $gaps] other gaps,\
      listed in $unconstrained and $other"
  }
  set note [expr {$open_scan_inputs ? ", [dict size $waiting] scan inputs left for the stitch" : ""}]
  puts "timing setup: every endpoint constrained$note"
}

# macros: inside the core, on the manufacturing and placement grids with pins on their tracks, clear of each
# other's halo, fixed, R0 or MY
# The two capture macros of a pair stand back to back, at least the macro spacing and less than one site
# more apart, and are let through as one.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_w [$site getWidth]
  set row_h [$site getHeight]
  set halo [dbu $::env(MACRO_HALO)]
  set spacing [dbu $::env(MACRO_SPACING)]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [plain_name $inst]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set place "([microns $x0], [microns $y0])"
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name at $place lies outside the core"
    }
    if {$x0 % $grid || $y0 % $grid || $x1 % $grid || $y1 % $grid} {
      lappend faults "$name at $place is off the manufacturing grid"
    }
    if {($x0 - [$core xMin]) % $site_w || (($y0 - [$core yMin]) % $row_h && ($y1 - [$core yMin]) % $row_h)} {
      lappend faults "$name at $place is off the placement grid of [microns $site_w] by [microns $row_h] um"
    }
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED}} {
      lappend faults "$name is $status, not fixed"
    }
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      lappend faults "$name is $orient, not R0 or MY"
    }
    set off_track 0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
          }
          set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
          if {![info exists tracks($layer)]} {
            set grid_of_layer [$block findTrackGrid $layer]
            set tracks($layer) {}
            if {$grid_of_layer ne "NULL"} {
              foreach track [expr {$horizontal ? [$grid_of_layer getGridY] : [$grid_of_layer getGridX]}] {
                dict set tracks($layer) $track 1
              }
            }
          }
          set pin_box [$iterm getBBox]
          if {$horizontal} {
            set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
          } else {
            set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
          }
          if {![dict exists $tracks($layer) $center]} {
            incr off_track
          }
          break
        }
        break
      }
    }
    if {$off_track} {
      lappend faults "$name has $off_track pins off the routing tracks"
    }
  }

  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [lindex $macros $i]
    set box_a [$a getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [lindex $macros $j]
      set box_b [$b getBBox]
      set gap_x [expr {max([$box_a xMin], [$box_b xMin]) - min([$box_a xMax], [$box_b xMax])}]
      set gap_y [expr {max([$box_a yMin], [$box_b yMin]) - min([$box_a yMax], [$box_b yMax])}]
      set pair [expr {[[$a getMaster] getName] eq $::env(CAPTURE_MACRO) && [[$b getMaster] getName] eq $::env(CAPTURE_MACRO)
        && [regexp $::env(PAIR_INSTANCES) [plain_name $a] -> pair_a] && [regexp $::env(PAIR_INSTANCES) [plain_name $b] -> pair_b]
        && $pair_a == $pair_b && [$box_a yMin] == [$box_b yMin] && [$box_a yMax] == [$box_b yMax]
        && $gap_x >= 0 && $gap_x < $site_w + $spacing}]
      if {$gap_x < 0 && $gap_y < 0} {
        lappend faults "[plain_name $a] overlaps [plain_name $b]"
      } elseif {$pair && $gap_x < $spacing} {
        lappend faults "[plain_name $a] stands [microns $gap_x] um from [plain_name $b], under the [microns $spacing] um macro spacing"
      } elseif {$gap_x < $halo && $gap_y < $halo && !$pair} {
        lappend faults "[plain_name $a] lies in the [microns $halo] um halo of [plain_name $b]"
      }
    }
  }

  foreach fault $faults {
    puts "illegal macro: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] macro faults among [llength $macros] macros"
  }
  puts "macros: [llength $macros] legal"
}

# every supply pin of every instance, macros included, on its own net
proc check_supplies {} {
  set block [ord::get_db_block]
  foreach {type name} {POWER VDD GROUND VSS} {
    set supply($type) [$block findNet $name]
    if {$supply($type) eq "NULL"} {
      error "no $name net"
    }
  }
  set faults {}
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![info exists pins($master)]} {
      set pins($master) {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          lappend pins($master) [$mterm getName] [$mterm getSigType]
        }
      }
    }
    foreach {pin type} $pins($master) {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        lappend faults "[plain_name $inst]/$pin is on no net"
      } elseif {$net ne $supply($type)} {
        lappend faults "[plain_name $inst]/$pin is on [$net getName], not [$supply($type) getName]"
      }
      incr count
    }
  }
  foreach fault [lrange $faults 0 19] {
    puts "supply fault: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] of $count supply pins unconnected or on the wrong net"
  }
  puts "supplies: $count pins on VDD and VSS"
}

proc check_layout {} {
  check_macros
  check_supplies
}
