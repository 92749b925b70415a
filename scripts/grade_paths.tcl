# Every setup endpoint of a placed or routed layout under a slack bound, with its startpoint and clocks, at
# the slow corner alone, so that a layout can be timed at another clock period than its own.
#   GRADE_DEF       the layout
#   SDC_FILE        the constraints to time it with
#   GRADE_SPEF      parasitics of a routed layout, whose clocks are then propagated; without it the
#                   placement is estimated and the clocks are ideal
#   GRADE_SLACK_PS  endpoints under this slack are listed
#   GRADE_OUT       tab-separated: slack (ps), startpoint, endpoint, start clock, end clock
set platform $::env(PLATFORM_DIR)
set corner $::env(SLOW_CORNER)
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  set tag [string map {VT ""} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  foreach {group date} $dates {
    set name $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
    read_liberty [expr {[file exists $name] ? $name : "$name.gz"}]
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(GRADE_DEF)

set routed [expr {[info exists ::env(GRADE_SPEF)] && $::env(GRADE_SPEF) ne ""}]
set ::clock_tree_built $routed
read_sdc $::env(SDC_FILE)
if {$routed} {
  read_spef $::env(GRADE_SPEF)
  set source "routed, $::env(GRADE_SPEF), propagated clocks"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)
  estimate_parasitics -placement
  set source "placed, estimated parasitics, ideal clocks"
}

set bound $::env(GRADE_SLACK_PS)
set out [open $::env(GRADE_OUT) w]
puts $out "# $::env(GRADE_DEF) with $::env(SDC_FILE) at $corner: $source"
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $bound -sort_by_slack] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set names {}
  foreach role {startpoint_clock endpoint_clock} {
    set clock [get_property $path_end $role]
    lappend names [expr {$clock eq "" ? "-" : [get_full_name $clock]}]
  }
  puts $out [format "%.1f\t%s\t%s\t%s\t%s" [get_property $path_end slack] $start $end {*}$names]
  incr count
}
puts $out "# end: $count endpoints under $bound ps"
close $out
puts "grade_paths: $count endpoints under $bound ps"
