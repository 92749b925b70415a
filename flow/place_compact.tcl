source [file dirname [info script]]/load.tcl

load_checkpoint 3_scan
check_layout
read_constraints
check_timing_setup 4_place 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The placer's own repair grew the cells by 85 um2, put some of its buffers in the group of a distant
# region and left the regions over their density limit, so the placer leaves the netlist alone and
# repair follows it.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0

estimate_parasitics -placement
repair_design
# Repair before the tree runs without its buffering step. In the base it met the clock by sizing and then
# buffered paths that met, and on the compact outline two weak buffers on a 30 um wire missed by 84 ps once
# routed globally.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -skip_buffering

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report_dir/4_place_slack.txt
report_tns -digits 1 >> $report_dir/4_place_slack.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1 > $report_dir/4_place_paths.txt
report_design_area

check_layout
save_checkpoint 4_place
