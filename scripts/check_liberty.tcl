set platform $::env(PLATFORM_DIR)
set work $::env(CHECK_WORK)
set tolerance $::env(CHECK_TOLERANCE)

# sampled ports of each interface, with the clock that times them
set samples {
  clk {pc_data[0] pc_data[47] pc_valid res_data[0] res_data[63] res_valid rx_in[0] rx_in[159] rx_out[0] rx_out[159]
       dac_code[0] dac_code[55] dac_valid frz_req frz_ack}
  pclk {apb_psel apb_pwrite apb_paddr[2] apb_pwdata[0] apb_pwdata[31] apb_prdata[0] apb_prdata[31] apb_pready irq}
}

proc corner_libs {corner} {
  global platform
  set libs {}
  foreach vt $::env(ASAP7_USE_VT) {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set name $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
      lappend libs [expr {[file exists $name] ? $name : "$name.gz"}]
    }
  }
  return $libs
}

proc macro_libs {} {
  global platform
  return [lmap macro $::env(MACRO_NAMES) {set macro $platform/lib/NLDM/$macro.lib}]
}

# a top that holds the model alone, with the block's own ports
proc write_wrapper {netlist file} {
  set channel [open $netlist]
  set declarations {}
  set names {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[^]]+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|[A-Za-z_]\S*\s+\S+\s*\()} $line] && [llength $names]} {
      break
    }
  }
  close $channel
  if {![llength $names]} {
    error "no ports found in $netlist"
  }
  set wrapper [open $file w]
  puts $wrapper "module liberty_wrapper ([join $names {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  $::env(DESIGN_NAME) model ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
}

# slack of the worst path from or to each sampled port, per edge of the data and side of the check
# Each sampled port gets zero delay against its clock's edge at the clock port, so the slacks of the flat
# block and of the model differ only by the model's error. Both read the same constraints, derates
# included: the model's checks already hold the block's derates, and its delays take them from the
# constraints, as they would take a top's.
proc measure {file} {
  global samples
  set record [open $file w]
  foreach {clock ports} $samples {
    foreach name $ports {
      set port [get_ports $name]
      if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
        set paths {setup max rise_from hold min rise_from setup max fall_from hold min fall_from}
      } else {
        set_output_delay 0 -clock $clock $port
        set paths {late max rise_to early min rise_to late max fall_to early min fall_to}
      }
      foreach {check side edge} $paths {
        set slack ""
        foreach end [find_timing_paths -$edge $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          set value [get_property $end slack]
          if {$slack eq "" || $value < $slack} {
            set slack $value
          }
        }
        puts $record [join [list $name $check [string map {_from "" _to ""} $edge] $slack] \t]
      }
    }
  }
  close $record
}

if {[info exists ::env(CHECK_SIDE)]} {
  set corner $::env(CHECK_CORNER)
  if {$::env(CHECK_SIDE) eq "flat"} {
    foreach lib [concat [corner_libs $corner] [macro_libs]] {
      read_liberty $lib
    }
    read_verilog $::env(CHECK_NETLIST)
    link_design $::env(DESIGN_NAME)
    read_spef $::env(CHECK_SPEF)
  } else {
    # the macros' views only serve the constraints that name them
    read_liberty $::env(CHECK_LIB)
    foreach lib [macro_libs] {
      read_liberty $lib
    }
    write_wrapper $::env(CHECK_NETLIST) $work/wrapper.v
    read_verilog $work/wrapper.v
    link_design liberty_wrapper
  }

  # the port delays are replaced below, so they are read before the tree counts as built and keep no
  # reference pin, which could not be replaced
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  measure $work/$::env(CHECK_SIDE)_$corner.tsv
  exit 0
}

proc read_slacks {file} {
  set slacks {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] port check edge slack
    dict set slacks "$port $check $edge" $slack
  }
  close $channel
  return $slacks
}

set failures 0
set compared 0
foreach corner $::env(CHECK_CORNERS) {
  set lib [string map [list %CORNER% $corner] $::env(CHECK_LIB_PATTERN)]
  set spef [string map [list %CORNER% $corner] $::env(CHECK_SPEF_PATTERN)]
  set missing 0
  foreach file [list $lib $spef $::env(CHECK_NETLIST) $::env(CHECK_SDC)] {
    if {![file exists $file]} {
      puts "FAIL $corner: no file $file"
      incr missing
    }
  }
  if {$missing} {
    incr failures $missing
    continue
  }
  foreach side {flat model} {
    set log $work/${side}_$corner.log
    file delete $work/${side}_$corner.tsv
    set status [catch {
      exec env CHECK_SIDE=$side CHECK_CORNER=$corner CHECK_LIB=$lib CHECK_SPEF=$spef \
        [info nameofexecutable] -no_init -no_splash -exit [info script] >& $log
    } message]
    if {$status || ![file exists $work/${side}_$corner.tsv]} {
      puts "FAIL $corner: the $side timing stopped, see $log"
      incr failures
    }
  }
  if {![file exists $work/flat_$corner.tsv] || ![file exists $work/model_$corner.tsv]} {
    continue
  }
  set flat [read_slacks $work/flat_$corner.tsv]
  set model [read_slacks $work/model_$corner.tsv]
  dict for {key flat_slack} $flat {
    set model_slack [dict get $model $key]
    if {$flat_slack eq "" && $model_slack eq ""} {
      continue
    }
    incr compared
    if {$flat_slack eq "" || $model_slack eq ""} {
      puts "FAIL $corner $key: flat slack '$flat_slack', model slack '$model_slack'"
      incr failures
      continue
    }
    set difference [expr {$model_slack - $flat_slack}]
    set line [format "%s %-16s %-5s %-4s flat %8.1f ps, model %8.1f ps, off by %5.1f ps" \
      $corner {*}$key $flat_slack $model_slack $difference]
    if {abs($difference) > $tolerance} {
      puts "FAIL $line"
      incr failures
    } else {
      puts "ok   $line"
    }
  }
}
puts "liberty check: $compared arcs compared at $::env(CHECK_CORNERS), $failures failures beyond $tolerance ps"
exit [expr {$failures || !$compared ? 1 : 0}]
