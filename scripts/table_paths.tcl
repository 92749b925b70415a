# Worst setup path at the slow corner from each table's and each parity file's read pins, on a routed layout
# with sign-off's extraction.
#   TABLE_DEF    the layout
#   TABLE_SPEF   its slow corner's parasitics from sign-off
#   SDC_FILE     its constraints
#   TABLE_OUT    tab-separated: pair, macro, slack (ps), startpoint, endpoint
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
read_def $::env(TABLE_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(TABLE_SPEF)

set out [open $::env(TABLE_OUT) w]
puts $out "# $::env(TABLE_DEF) with $::env(TABLE_SPEF) at $corner"
set count 0
for {set pair 0} {$pair < $::env(PAIR_COUNT)} {incr pair} {
  foreach macro {u_macro u_parity} {
    set pins [get_pins -quiet "g_pair\\\[$pair\\\].u_glitch.u_table.$macro/rdata_out*"]
    if {![llength $pins]} {
      continue
    }
    set paths [find_timing_paths -from $pins -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "no timed path from the read pins of pair $pair's $macro"
    }
    set path [lindex $paths 0]
    puts $out [format "%d\t%s\t%.1f\t%s\t%s" $pair $macro [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    incr count
  }
}
puts $out "# end: $count read ports"
close $out
if {!$count} {
  error "no table read pins in $::env(TABLE_DEF)"
}
puts "table_paths: $count read ports"
