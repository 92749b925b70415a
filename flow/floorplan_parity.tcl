source [file dirname [info script]]/load.tcl

read_physical
read_timing_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set halo $::env(MACRO_HALO)
set pairs $::env(PAIR_COUNT)

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

source [file dirname [info script]]/labels.tcl

interp recursionlimit {} 100000
for {set pair 0} {$pair < $pairs} {incr pair} {
  set tables($pair) {}
  set captures($pair) {}
  set parities($pair) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain_name $inst]
  if {[$master isBlock]} {
    if {![regexp $::env(PAIR_INSTANCES) $name -> pair]} {
      error "macro $name belongs to no pair"
    }
    switch [$master getName] \
      $::env(TABLE_MACRO) { lappend tables($pair) $inst } \
      $::env(CAPTURE_MACRO) { lappend captures($pair) $inst } \
      $::env(PARITY_MACRO) { lappend parities($pair) $inst } \
      default { error "macro $name of unknown kind [$master getName]" }
  }
  set named [name_label $name]
  if {$named ne "" || [$master isBlock]} {
    set label($inst) [expr {$named eq "" ? "shared" : $named}]
  }
}
foreach name {pair0 pair1 pair2 pair3 engine east passthru shared} {
  set area($name) 0.0
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell [master_area $master]
  set cell_area [expr {$cell_area + $cell}]
  set region [cone_label $inst]
  set area($region) [expr {$area($region) + $cell}]
}
for {set pair 0} {$pair < $pairs} {incr pair} {
  set pair_area($pair) $area(pair$pair)
}
set engine_area $area(engine)
set east_area [expr {$area(east) + $area(engine)}]
set passthru_area $area(passthru)
for {set pair 0} {$pair < $pairs} {incr pair} {
  if {[llength $tables($pair)] != 1 || [llength $captures($pair)] != 2 || [llength $parities($pair)] != 1} {
    error "pair $pair has [llength $tables($pair)] table, [llength $captures($pair)] capture and\
      [llength $parities($pair)] parity macros"
  }
  set captures($pair) [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $captures($pair)]
}

# base floorplan: pins and the pass-through fence
# The derivative keeps the base's outline, pins and grid, so its pins are copied from the base's grid stage
# and only the macros and regions move.
set base_def $::env(FROZEN_BASE_DEF)
set input [open $base_def]
set section ""
set statement ""
set base_pins {}
while {[gets $input line] >= 0} {
  if {$section eq ""} {
    regexp {^(PINS|REGIONS|DIEAREA)\M} $line -> section
    if {$section eq "DIEAREA"} {
      regexp {\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> - - base_die_x base_die_y
      set section ""
    }
    continue
  }
  if {$line eq "END $section"} {
    set section ""
    continue
  }
  append statement " " [string trim $line]
  if {![string match {*;} $statement]} {
    continue
  }
  set words [regexp -all -inline {\S+} $statement]
  set text [join $words]
  set statement ""
  if {$section eq "PINS" && [lsearch -exact $words SPECIAL] < 0} {
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ FIXED \( (-?\d+) (-?\d+) \) N} $text \
      -> layer x0 y0 x1 y1 px py]} {
      error "pin [lindex $words 1] of $base_def is not one fixed rectangle: $text"
    }
    dict set base_pins [lindex $words 1] [list $layer [expr {$px + ($x0 + $x1) / 2.0}] [expr {$py + ($y0 + $y1) / 2.0}] \
      [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  }
  if {$section eq "REGIONS" && [lindex $words 1] eq "passthru"} {
    regexp {\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> base_fence_lx - base_fence_ux -
  }
}
close $input
if {![dict size $base_pins] || ![info exists base_fence_lx] || ![info exists base_die_x]} {
  error "$base_def holds no floorplan: [dict size $base_pins] pins, no fence or no die area"
}

# outline: the base's
set step_x $::env(CORE_STEP_X)
set step_y $::env(CORE_STEP_Y)
set core_w $::env(CORE_WIDTH)
set core_h $::env(CORE_HEIGHT)
set core_lx $::env(CORE_MARGIN_X)
set core_ly $::env(CORE_MARGIN_Y)
set core_ux [expr {$core_lx + $core_w}]
set core_uy [expr {$core_ly + $core_h}]
set die_ux [expr {$core_ux + $core_lx}]
set die_uy [expr {$core_uy + $core_ly}]
if {abs([dbu $die_ux] - $base_die_x) > 0 || abs([dbu $die_uy] - $base_die_y) > 0} {
  error "die [format %.3f $die_ux] x [format %.3f $die_uy] um is not the base's [microns $base_die_x] x [microns $base_die_y] um"
}

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    set site_w [microns [$site getWidth]]
    break
  }
}
proc on_sites {length} {
  global site_w
  return [expr {ceil($length / $site_w - 1e-6) * $site_w}]
}
proc off_sites {length} {
  global site_w
  return [expr {floor($length / $site_w + 1e-6) * $site_w}]
}

# keep-outs
# The parity file stands flush with its column's east edge, and its halo there lies in the next column's table
# halo; lane 3's keeps its halo inside its own column, beside the fence.
lassign [master_size $::env(CAPTURE_MACRO)] capture_w capture_h
set residue_offset [on_sites [expr {$capture_w + $::env(MACRO_SPACING)}]]
lassign [master_size $::env(TABLE_MACRO)] table_w table_h
lassign [master_size $::env(PARITY_MACRO)] parity_w parity_h
set pair_w [expr {$residue_offset + $capture_w}]
set pair_keepout_w [expr {$pair_w + 2 * $halo}]
set pair_keepout_h [expr {$capture_h + $halo}]
set table_keepout_w [expr {$table_w + 2 * $halo}]
set table_keepout_h [expr {$table_h + $halo}]
set parity_keepout_h [expr {$parity_h + $halo}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set parity_keepout_w($pair) [expr {$parity_w + ($pair == $pairs - 1 ? 2 : 1) * $halo}]
  set lane_keepout($pair) [expr {$pair_keepout_w * $pair_keepout_h \
    + ($table_keepout_w - ($pair == 0 ? $halo : 0.0)) * $table_keepout_h + $parity_keepout_w($pair) * $parity_keepout_h}]
}

# regions: four lane columns, the pass-through fence, the east strip
# The fence moves east of the base's by the set shift, still under the pass-through pins, so that the lane
# columns take the room of the new keep-outs from the east strip.
set fence_w $::env(PASSTHRU_FENCE_WIDTH)
set channel_w $::env(CHANNEL_WIDTH)
set channel_lx [expr {[microns $base_fence_lx] + $::env(FENCE_SHIFT)}]
set channel_ux [expr {$channel_lx + $fence_w}]
set channel_mid [expr {([microns $base_fence_lx] + [microns $base_fence_ux]) / 2.0}]
if {abs([microns $base_fence_ux] - [microns $base_fence_lx] - $fence_w) > 1e-3} {
  error "fence of [format %.3f $fence_w] um is not the base's"
}
if {$channel_lx > $channel_mid + $channel_w / 2 - 1e-6} {
  error "fence shifted clear of the pass-through pins"
}

# Each column gets free area in proportion to its pair's cells.
set lane_total 0.0
set lanes_keepout 0.0
for {set pair 0} {$pair < $pairs} {incr pair} {
  set lane_total [expr {$lane_total + $pair_area($pair)}]
  set lanes_keepout [expr {$lanes_keepout + $lane_keepout($pair)}]
}
set lanes_free [expr {($channel_lx - $core_lx) * $core_h - $lanes_keepout}]
set column_min [expr {$pair_keepout_w + 2 * $::env(MACRO_PIN_ROOM)}]
set x0 $core_lx
for {set pair 0} {$pair < $pairs} {incr pair} {
  set column_free [expr {$lanes_free * $pair_area($pair) / $lane_total}]
  set x1 [expr {$pair == $pairs - 1 ? $channel_lx : $x0 + ($column_free + $lane_keepout($pair)) / $core_h}]
  if {$x1 - $x0 < $column_min - 1e-6} {
    error "lane column $pair of [format %.2f [expr {$x1 - $x0}]] um is narrower than the macros' [format %.2f $column_min] um"
  }
  set column_lx($pair) $x0
  set column_ux($pair) $x1
  set x0 $x1
}
set east_w [expr {$core_ux - $channel_ux}]
set regions {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  lappend regions [list lane$pair $column_lx($pair) $core_ly $column_ux($pair) $core_uy]
}
lappend regions [list channel $channel_lx $core_ly $channel_ux $core_uy]
lappend regions [list east $channel_ux $core_ly $core_ux $core_uy]

# pins of a bus of one pair, from the base
proc pin_span {name first width} {
  global base_pins
  set xs {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend xs [microns [lindex [dict get $base_pins "$name\[$bit\]"] 1]]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# macros: capture pair back to back at the north edge, pins outward; table at the south-west corner of the
# column, pins east; parity file at the south-east corner, pins west
# A pair stands in the middle of its column unless that puts it under its residue pins, which are the
# base's; its halo may reach under them, since it keeps out cells and not wires. The DAC pins stay between
# the table's pins and the parity file's.
set code_width [expr {[dict size [dict filter $base_pins key {dac_code\[*}]] / $pairs}]
set residue_width [expr {[dict size [dict filter $base_pins key {res_data\[*}]] / $pairs}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set x0 $column_lx($pair)
  set x1 $column_ux($pair)
  lassign [pin_span res_data [expr {$pair * $residue_width}] $residue_width] residue_from -
  set middle [expr {($x0 + $x1) / 2.0}]
  set west_x [expr {$core_lx + round(($middle - $pair_w / 2.0 - $core_lx) / $step_x) * $step_x}]
  set east_limit [expr {$residue_from - 0.5}]
  if {$west_x + $pair_w > $east_limit} {
    set west_x [expr {$core_lx + [off_sites [expr {$east_limit - $pair_w - $core_lx}]]}]
  }
  if {$west_x - $halo - $::env(MACRO_PIN_ROOM) < $x0 - 1e-6} {
    error "capture pair $pair leaves no pin room in its column: [format %.3f $west_x] um against [format %.3f $x0] um"
  }
  set y [expr {$core_uy - $capture_h}]
  lassign $captures($pair) code residue
  place_macro -macro_name [$code getName] -location [list $west_x $y] -orientation R0 -exact
  place_macro -macro_name [$residue getName] -location [list [expr {$west_x + $residue_offset}] $y] -orientation MY -exact
  set pair_box($pair) [list $west_x $y [expr {$west_x + $pair_w}] $core_uy]

  set table_x [expr {$pair == 0 ? $core_lx : $core_lx + [on_sites [expr {$x0 + $halo - $core_lx}]]}]
  set table [lindex $tables($pair) 0]
  place_macro -macro_name [$table getName] -location [list $table_x $core_ly] -orientation MY -exact
  set table_box($pair) [list $table_x $core_ly [expr {$table_x + $table_w}] [expr {$core_ly + $table_h}]]

  set parity_ux [expr {$x1 - ($pair == $pairs - 1 ? $halo : 0.0)}]
  set parity_x [expr {$core_lx + [off_sites [expr {$parity_ux - $parity_w - $core_lx}]]}]
  set parity [lindex $parities($pair) 0]
  place_macro -macro_name [$parity getName] -location [list $parity_x $core_ly] -orientation R0 -exact
  set parity_box($pair) [list $parity_x $core_ly [expr {$parity_x + $parity_w}] [expr {$core_ly + $parity_h}]]

  lassign [pin_span dac_code [expr {$pair * $code_width}] $code_width] code_from code_to
  set code_room($pair) [list [expr {$code_from - $table_x - $table_w}] [expr {$parity_x - $code_to}]]
  if {[lindex $code_room($pair) 0] < 0 || [lindex $code_room($pair) 1] < $halo} {
    error "DAC pins of pair $pair not between its table and its parity file: [join $code_room($pair)] um"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# rows, taps and halos
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo

# pass-through fence: both register stages, the gates between them and nothing else
set fence [odb::dbRegion_create $block passthru]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence [dbu $channel_lx] [dbu $core_ly] [dbu $channel_ux] [dbu $core_uy]
set group [odb::dbGroup_create $fence passthru]
set members 0
foreach inst [$block getInsts] {
  if {[info exists label($inst)] && $label($inst) eq "passthru"} {
    $group addInst $inst
    incr members
  }
}

# lane columns and the east strip, each holding the cells counted to it, inset to leave rows for the rest
set inset [expr {$::env(REGION_GAP) / 2.0}]
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  if {$name eq "channel"} {
    continue
  }
  set home [odb::dbRegion_create $block $name]
  $home setRegionType INCLUSIVE
  odb::dbBox_create $home [dbu [expr {$x0 + $inset}]] [dbu $y0] [dbu [expr {$x1 - $inset}]] [dbu $y1]
  set home_group($name) [odb::dbGroup_create $home $name]
  set home_cells($name) 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![info exists label($inst)]} {
    continue
  }
  if {[regexp {^pair([0-9]+)$} $label($inst) -> pair]} {
    set name lane$pair
  } elseif {$label($inst) in {engine east}} {
    set name east
  } else {
    continue
  }
  $home_group($name) addInst $inst
  incr home_cells($name)
}

# pins where the base has them
set faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $base_pins $name]} {
    lappend faults "port $name has no pin in the base"
    continue
  }
  lassign [dict get $base_pins $name] layer x y width height
  place_pin -pin_name $name -layer $layer -location [list [microns $x] [microns $y]] \
    -pin_size [list [microns $width] [microns $height]]
  dict unset base_pins $name
}
dict for {name -} $base_pins {
  lappend faults "base pin $name has no port"
}
if {[llength $faults]} {
  error [join $faults \n]
}

# floorplan record
set keepout 0.0
for {set pair 0} {$pair < $pairs} {incr pair} {
  set keepout [expr {$keepout + $lane_keepout($pair)}]
}
set free_area [expr {($core_w - $fence_w) * $core_h - $keepout}]
set east_estimate [expr {$east_area / ($east_w * $core_h)}]
set record [open $report_dir/floorplan.txt w]
puts $record "cell_area [format %.1f $cell_area]"
puts $record "keepout_area [format %.1f $keepout]"
puts $record "die 0 0 [format %.3f $die_ux] [format %.3f $die_uy]"
puts $record "core [format %.3f $core_lx] [format %.3f $core_ly] [format %.3f $core_ux] [format %.3f $core_uy]"
puts $record "start_utilization [format %.3f [expr {$cell_area / ($core_w * $core_h - $keepout)}]]"
puts $record "fence_shift [format %.3f $::env(FENCE_SHIFT)]"
foreach region $regions {
  puts $record "region [lindex $region 0] [join [lmap value [lrange $region 1 4] {format %.3f $value}]]"
}
for {set pair 0} {$pair < $pairs} {incr pair} {
  set free [expr {($column_ux($pair) - $column_lx($pair)) * $core_h - $lane_keepout($pair)}]
  puts $record "pair${pair}_area [format %.1f $pair_area($pair)] free [format %.1f $free]\
    synthesized_density [format %.3f [expr {$pair_area($pair) / $free}]]"
  puts $record "pair${pair}_macros capture [join [lmap value $pair_box($pair) {format %.3f $value}]]\
    table [join [lmap value $table_box($pair) {format %.3f $value}]] parity [join [lmap value $parity_box($pair) {format %.3f $value}]]"
  puts $record "pair${pair}_dac_room [join [lmap value $code_room($pair) {format %.3f $value}]]"
}
puts $record "east_area [format %.1f $east_area] free [format %.1f [expr {$east_w * $core_h}]]\
  synthesized_density [format %.3f $east_estimate]"
puts $record "engine_area [format %.1f $engine_area]"
puts $record "passthru_area [format %.1f $passthru_area]"
puts $record "shared_area [format %.1f $area(shared)]"
puts $record "passthru_cells $members"
foreach name [lsort [array names home_cells]] {
  puts $record "${name}_cells $home_cells($name)"
}
close $record

check_macros
save_checkpoint 1_floorplan
