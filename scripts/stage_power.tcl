source [file dirname [info script]]/../flow/load.tcl

# one corner, the typical one for sign-off's power
set corner [expr {[info exists ::env(STAGE_CORNER)] ? $::env(STAGE_CORNER) : "TT"}]
read_physical
define_corners typical
foreach vt $::env(ASAP7_USE_VT) {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(STAGE_ODB)
read_constraints
set block [ord::get_db_block]
if {[llength [get_cells -quiet -hierarchical clkbuf_*]]} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}

# Activity of a signed-off run, pin by pin, where the pin still exists. Pins on clock nets keep the
# clocks' own activity, since a tree that changed makes those nets differ from the run's. For another
# netlist only the registers, gates, macros and ports keep their names, and the activity of the logic
# between them is propagated.
set registers_only [expr {$::env(STAGE_ACTIVITY_PINS) eq "registers"}]
set activity {}
set file [open $::env(STAGE_ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> key rate duty]} {
    dict set activity $key [list $rate $duty]
  }
}
close $file
set instances {}
foreach inst [$block getInsts] {
  dict set instances [plain_name $inst] $inst
}
set matched 0
set missing 0
set clock_pins 0
dict for {key value} $activity {
  set name [string map {\\ ""} $key]
  lassign $value rate duty
  set dot [string last . $name]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set pin [get_ports [$bterm getName]]
  } elseif {$dot > 0 && [dict exists $instances [string range $name 0 [expr {$dot - 1}]]]} {
    set inst [dict get $instances [string range $name 0 [expr {$dot - 1}]]]
    set master [$inst getMaster]
    if {$registers_only && !([$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]])} {
      incr missing
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$dot + 1}] end]]
    if {$iterm eq "NULL"} {
      error "activity pin $name is not on [plain_name $inst]"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      incr missing
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      incr clock_pins
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
  } else {
    incr missing
    continue
  }
  set_power_activity -pins $pin -density [expr {$rate * 1e-12}] -duty $duty
  incr matched
}
if {$matched == 0} {
  error "no pin of $::env(STAGE_ACTIVITY) is in the layout"
}

sta::with_output_to_variable text {
  report_power -digits 6
}
foreach line [split $text \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    set power($group) [expr {1000.0 * $total}]
  }
}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![info exists power($group)]} {
    error "report_power gave no $group line"
  }
}

set out [open $::env(STAGE_OUT) w]
puts $out "layout $::env(STAGE_ODB), corner $corner"
puts $out "activity $::env(STAGE_ACTIVITY), $::env(STAGE_ACTIVITY_PINS) pins: $matched set, $clock_pins clock pins left to the clocks, $missing not in this layout"
puts $out [format "standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f)" \
  [expr {$power(Total) - $power(Macro)}] $power(Sequential) $power(Combinational) $power(Clock)]
puts $out [format "macros %.3f mW, total %.3f mW" $power(Macro) $power(Total)]
puts $out $text
close $out
