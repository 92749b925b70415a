set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(SYNTH_OUT)

# libraries, slow corner
set lib_dir $platform/lib/NLDM
foreach vt $::env(SYNTH_VT) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# the macros' views are in ns and pF, so they come after the cells
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  set tag [string map {VT ""} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# scan flops replace the plain ones after synthesis, and placement loses some
# time more, so paths between registers are built with a further late derate
set_layout_estimate -figures [list derate $::env(SYNTH_DERATE)]

# cells
set_dont_use $::env(SYNTH_DONT_USE)

# design
set_thread_count $::env(SYNTH_THREADS)
read_rtl -top $::env(SYNTH_TOP) -parameter MEMORY_DEPTH=$::env(MEMORY_DEPTH) {*}$::env(SYNTH_FILES)

# registers keep their names and polarity for the checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates stay, also one that is always open
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# results
write_netlist $out/dpd_synth.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 12 > $out/paths.txt
report_cell_usage -flat > $out/cell_usage.txt
report_self_check > $out/self_check.txt

# worst setup slack by register group, pairs folded together
report_checks -path_count 20000 -format end > $out/endpoints.txt
set source [open $out/endpoints.txt]
array set worst {}
foreach line [split [read $source] \n] {
  if {![regexp {^Endpoint (\S+), slack (\S+), from (\S+)} $line -> end slack start]} continue
  set group {}
  foreach name [list $end $start] {
    regsub {/[A-Z]+$} $name {} name
    regsub {(\[[0-9]+\])?\$.*$} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    lappend group $name
  }
  if {![info exists worst($group)] || $slack < [lindex $worst($group) 0]} {
    set worst($group) [list $slack $end $start]
  }
}
close $source
set rows {}
foreach group [array names worst] {
  lappend rows [list {*}$worst($group) {*}$group]
}
set report [open $out/groups.txt w]
puts $report [format "%10s  %-48s  %s" slack to from]
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack end start end_group start_group
  puts $report [format "%10.1f  %-48s  %s" $slack $end_group $start_group]
}
close $report

# cell count
set total 0
set buffers 0
set inverters 0
set ties 0
set registers 0
set gates 0
set macros 0
array set vt_count {R 0 L 0 SL 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  if {[get_property $cell is_macro]} {
    incr macros
    continue
  }
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[get_property $cell is_inverter]} {
    incr inverters
  }
  if {[string match TIE* $master]} { incr ties }
  if {[string match DFF* $master]} { incr registers }
  if {[string match ICG* $master]} { incr gates }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { incr vt_count($vt) }
}
set logic [expr {$total - $buffers - $ties}]

set report [open $out/cells.txt w]
puts $report "memory_depth $::env(MEMORY_DEPTH)"
puts $report "cells $total"
puts $report "cells_without_buffers $logic"
puts $report "buffers $buffers"
puts $report "ties $ties"
puts $report "inverters $inverters"
puts $report "registers $registers"
puts $report "clock_gates $gates"
puts $report "macros $macros"
foreach vt {L R SL} {
  puts $report "vt_$vt $vt_count($vt)"
}
close $report
