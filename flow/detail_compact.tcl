source [file dirname [info script]]/load.tcl

load_checkpoint 5_stitch
check_layout
read_constraints
check_timing_setup 6_detail
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

proc report_stage {name} {
  global report_dir
  estimate_parasitics -placement
  set file $report_dir/$name.txt
  report_worst_slack -max -digits 1 > $file
  report_tns -digits 1 >> $file
  report_design_area >> $file
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $report_dir/${name}_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

estimate_parasitics -placement

# ports, electrical limits and the scan enable tree, which the fanout limit shapes
buffer_ports -buffer_cell $::env(PORT_BUFFER)
set_max_fanout $::env(SCAN_ENABLE_FANOUT) [current_design]
repair_limits
adopt_new_cells
detailed_placement
report_stage 6_detail_design

# Repair before the tree runs without its buffering step. In the base it met the clock by sizing and then
# buffered paths that met, and on the compact outline two weak buffers on a 30 um wire missed by 84 ps once
# routed globally.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -skip_buffering
adopt_new_cells
detailed_placement
check_placement -verbose
report_stage 6_detail

# static drop at the planned power, fed over the M7 straps as the top will feed them
# Before the clock tree a clock gate drives all its registers alone, so its own drop is given apart.
set_power_activity -input -activity $::env(IR_ACTIVITY)
set_power_activity -global -activity $::env(IR_ACTIVITY)
report_power -corner slow > $report_dir/6_detail_power.txt
set record [open $report_dir/6_detail_ir.txt w]
foreach net {VDD VSS} voltage [list $::env(IR_SUPPLY) 0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -corner slow -source_type FULL -voltage_file $report_dir/6_detail_ir_$net.csv
  set worst(gate) 0.0
  set worst(cell) 0.0
  set table [open $report_dir/6_detail_ir_$net.csv]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line ,] name - - x y value
    set inst [$block findInst $name]
    set kind [expr {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]] ? "gate" : "cell"}]
    set drop [expr {abs($value - $voltage)}]
    if {$drop > $worst($kind)} {
      set worst($kind) $drop
      set where($kind) "$name at $x $y"
    }
  }
  close $table
  foreach kind {cell gate} {
    if {[info exists where($kind)]} {
      puts $record "$net $kind [format %.1f [expr {1000 * $worst($kind)}]] mV\
        ([format %.2f [expr {100 * $worst($kind) / $::env(IR_SUPPLY)}]]%) $where($kind)"
    }
  }
}
close $record

check_layout
save_checkpoint 6_detail
