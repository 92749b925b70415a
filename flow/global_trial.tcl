source [file dirname [info script]]/backend.tcl

# The route stage's global steps on the tree's database, without the detailed route, so that a layout is
# judged by its congestion and slack on the global routes before the router's long run. The guides give the
# congestion map.
load_checkpoint 7_cts
set ::clock_tree_built 1
read_constraints
set_route_layers

global_route -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage 8_global_first

set record [open $report_dir/8_global_branches.txt w]
foreach clock [all_clocks] {
  balance_clock $clock $record global_routing clock_route_pad
}
close $record

repair_limits
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  {*}$::env(SETUP_REPAIR_TOOL_ARGS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
  {*}$::env(HOLD_REPAIR_TOOL_ARGS)
adopt_new_cells
detailed_placement
check_placement -verbose
global_route -allow_congestion -congestion_report_file $report_dir/8_global_congestion.rpt -verbose
write_guides $report_dir/8_global.guide
estimate_parasitics -global_routing
report_stage 8_global

save_checkpoint 8_global
