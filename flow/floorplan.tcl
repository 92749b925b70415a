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

# the areas that set the columns, written for a later netlist to take
set channel [open $report_dir/floorplan_areas.tcl w]
foreach name [lsort [array names area]] {
  puts $channel "set area($name) [format %.17g $area($name)]"
}
puts $channel "set cell_area [format %.17g $cell_area]"
close $channel

# The areas of the released netlist are frozen with the outline, so that a later netlist keeps the columns,
# the macros and the pins.
if {[info exists ::env(FLOORPLAN_AREAS)] && $::env(FLOORPLAN_AREAS) ne ""} {
  source $::env(FLOORPLAN_AREAS)
  puts "region areas frozen: $::env(FLOORPLAN_AREAS), cells [format %.3f $cell_area] um2"
}
for {set pair 0} {$pair < $pairs} {incr pair} {
  set pair_area($pair) $area(pair$pair)
}
set engine_area $area(engine)
set east_area [expr {$area(east) + $area(engine)}]
set passthru_area $area(passthru)
for {set pair 0} {$pair < $pairs} {incr pair} {
  if {[llength $tables($pair)] != 1 || [llength $captures($pair)] != 2} {
    error "pair $pair has [llength $tables($pair)] table and [llength $captures($pair)] capture macros"
  }
  set captures($pair) [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $captures($pair)]
}

# keep-outs: macros stand flush with the core edge and have a halo on their other sides
# Every macro starts on a whole site. The residue macro of a pair stands at least the macro spacing east of
# its code macro, since their obstructions cover M1 to M4 whole and a sliver between them breaks the
# layers' spacing; each table stands a fraction of a site more than its halo east of its column's edge.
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
lassign [master_size $::env(CAPTURE_MACRO)] capture_w capture_h
set residue_offset [on_sites [expr {$capture_w + $::env(MACRO_SPACING)}]]
lassign [master_size $::env(TABLE_MACRO)] table_w table_h
set pair_keepout_w [expr {$residue_offset + $capture_w + 2 * $halo}]
set pair_keepout_h [expr {$capture_h + $halo}]
set table_keepout_w [expr {$table_w + 2 * $halo}]
set table_keepout_h [expr {$table_h + $halo}]
set column_keepout [expr {$pair_keepout_w * $pair_keepout_h + $table_keepout_w * $table_keepout_h}]
set keepout [expr {$pairs * $column_keepout}]

# outline: the core by the 50% rule, in a die of the given aspect on the row and site grid
set core_target [expr {$keepout + $cell_area * 100.0 / $::env(CORE_UTILIZATION)}]
set step_x $::env(CORE_STEP_X)
set step_y $::env(CORE_STEP_Y)
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set aspect $::env(DIE_ASPECT_RATIO)
set width_extra [expr {2 * $aspect * $margin_y - 2 * $margin_x}]
set core_h [expr {(sqrt($width_extra ** 2 + 4 * $aspect * $core_target) - $width_extra) / (2 * $aspect)}]
set core_h [expr {ceil($core_h / $step_y - 1e-6) * $step_y}]
set core_w [expr {round(($aspect * $core_h + $width_extra) / $step_x) * $step_x}]
puts "outline by the rule: core [format %.3f $core_w] x [format %.3f $core_h] um"

# the outline frozen with the RTL overrides the rule, so that a later netlist keeps it
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  set core_w $::env(CORE_WIDTH)
  set core_h $::env(CORE_HEIGHT)
  puts "outline frozen: core $core_w x $core_h um"
}
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_w}]
set core_uy [expr {$core_ly + $core_h}]
set die_ux [expr {$core_ux + $margin_x}]
set die_uy [expr {$core_uy + $margin_y}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

# regions: four lane columns, the pass-through channel, the east strip
# Column widths share the free area so that every region reaches the same density, with the filter's
# cells counted in the east strip.
set lane_area 0.0
for {set pair 0} {$pair < $pairs} {incr pair} {
  set lane_area [expr {$lane_area + $pair_area($pair) / $pairs}]
}
set channel_w $::env(CHANNEL_WIDTH)
set fence_w $::env(PASSTHRU_FENCE_WIDTH)
set east_need [expr {$east_area + $::env(ENGINE_GROWTH) * $cell_area}]
set shared_area [expr {$cell_area - $pairs * $lane_area - $east_area - $passthru_area}]
set placed_need [expr {$pairs * $lane_area + $east_need}]
set share [expr {($placed_need + $shared_area) / $placed_need}]
set free_area [expr {($core_w - $fence_w) * $core_h - $keepout}]
set density [expr {($placed_need + $shared_area) / $free_area}]
set column_w [expr {($lane_area * $share / $density + $column_keepout) / $core_h}]
set column_min [expr {$pair_keepout_w + 2 * $::env(MACRO_PIN_ROOM)}]
if {$column_w < $column_min} {
  puts "lane column widened from [format %.2f $column_w] to the macros' [format %.2f $column_min] um"
  set column_w $column_min
}
set column_w [expr {ceil($column_w / $step_x - 1e-6) * $step_x}]
set channel_lx [expr {$core_lx + $pairs * $column_w}]
set channel_ux [expr {$channel_lx + $fence_w}]
set channel_mid [expr {($channel_lx + $channel_ux) / 2.0}]
set east_w [expr {$core_ux - $channel_ux}]

# Each column then gets free area in proportion to its pair's cells. Lane 0's table stands flush with the
# west edge and has no halo there, so its column is the narrowest.
set lanes_keepout 0.0
for {set pair 0} {$pair < $pairs} {incr pair} {
  set lane_keepout($pair) [expr {$column_keepout - ($pair == 0 ? $halo * $table_keepout_h : 0.0)}]
  set lanes_keepout [expr {$lanes_keepout + $lane_keepout($pair)}]
}
set lanes_free [expr {($channel_lx - $core_lx) * $core_h - $lanes_keepout}]
set x0 $core_lx
for {set pair 0} {$pair < $pairs} {incr pair} {
  set column_free [expr {$lanes_free * $pair_area($pair) / ($pairs * $lane_area)}]
  set x1 [expr {$pair == $pairs - 1 ? $channel_lx : $x0 + ($column_free + $lane_keepout($pair)) / $core_h}]
  if {$x1 - $x0 < $column_min - 1e-6} {
    error "lane column $pair of [format %.2f [expr {$x1 - $x0}]] um is narrower than the macros' [format %.2f $column_min] um"
  }
  set column_lx($pair) $x0
  set column_ux($pair) $x1
  set x0 $x1
}

set regions {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  lappend regions [list lane$pair $column_lx($pair) $core_ly $column_ux($pair) $core_uy]
}
lappend regions [list channel $channel_lx $core_ly $channel_ux $core_uy]
lappend regions [list east $channel_ux $core_ly $core_ux $core_uy]

# macros: capture pair back to back at the north edge, pins outward; table at the south edge, pins east
for {set pair 0} {$pair < $pairs} {incr pair} {
  set x0 $column_lx($pair)
  set middle [expr {($x0 + $column_ux($pair)) / 2.0}]
  set west_x [expr {round(($middle - $capture_w - $core_lx) / $step_x) * $step_x + $core_lx}]
  set y [expr {$core_uy - $capture_h}]
  lassign $captures($pair) code residue
  place_macro -macro_name [$code getName] -location [list $west_x $y] -orientation R0 -exact
  place_macro -macro_name [$residue getName] -location [list [expr {$west_x + $residue_offset}] $y] -orientation MY -exact
  set pair_box($pair) [list $west_x $y [expr {$west_x + $residue_offset + $capture_w}] $core_uy]

  set table_x [expr {$pair == 0 ? $core_lx : $core_lx + [on_sites [expr {$x0 + $halo - $core_lx}]]}]
  set table [lindex $tables($pair) 0]
  place_macro -macro_name [$table getName] -location [list $table_x $core_ly] -orientation MY -exact
  set table_box($pair) [list $table_x $core_ly [expr {$table_x + $table_w}] [expr {$core_ly + $table_h}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# room for the whitening filter: a band down the middle of the east strip that the placer leaves empty
# The filter's share counts the logic with its scan flops and port buffers, and the band holds it at the
# region density limit.
# The blockage is soft because taps stand in it.
set scan_growth 0.0
foreach pair $::env(SCAN_SWAP) {
  lassign [split $pair :] plain scan
  foreach vt $::env(ASAP7_USE_VT) {
    set flavour ASAP7_75t_[vt_tag $vt]
    set plain_master [[ord::get_db] findMaster ${plain}_$flavour]
    set scan_master [[ord::get_db] findMaster ${scan}_$flavour]
    if {$plain_master eq "NULL" || $scan_master eq "NULL"} {
      continue
    }
    set count 0
    foreach inst [$block getInsts] {
      if {[$inst getMaster] eq $plain_master} {
        incr count
      }
    }
    set scan_growth [expr {$scan_growth + $count * ([master_area $scan_master] - [master_area $plain_master])}]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    incr port_buffers
  }
}
set buffer_growth [expr {$port_buffers * [master_area [[ord::get_db] findMaster $::env(PORT_BUFFER)]]}]
set growth_area [expr {$::env(ENGINE_GROWTH) * ($cell_area + $scan_growth + $buffer_growth)}]
set growth_w [expr {ceil($growth_area / $::env(REGION_DENSITY_MAX) / $core_h / $step_x) * $step_x}]
set growth_lx [expr {round(($channel_ux + ($east_w - $growth_w) / 2.0 - $core_lx) / $step_x) * $step_x + $core_lx}]
if {$growth_w > 0} {
  create_blockage -soft -region [list $growth_lx $core_ly [expr {$growth_lx + $growth_w}] $core_uy]
}

# rows, taps and halos
# The kit needs no end caps, and a tap cell at each end of every row piece beside the macros took 1% of
# the free area.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo

# pass-through channel: a fence that holds both register stages, the gates between them and nothing else
# The fence is narrower than the channel's pins, and the rows beside it go to lane 3 and the east strip.
lassign [lindex $regions $pairs] - fence_lx fence_ly fence_ux fence_uy
set fence [odb::dbRegion_create $block passthru]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence [dbu $fence_lx] [dbu $fence_ly] [dbu $fence_ux] [dbu $fence_uy]
set group [odb::dbGroup_create $fence passthru]
set members 0
foreach inst [$block getInsts] {
  if {[info exists label($inst)] && $label($inst) eq "passthru"} {
    $group addInst $inst
    incr members
  }
}

# lane columns and the east strip, each holding the cells counted to it
# The placer keeps cells of no group out of every region, whatever its type, so each region stops short of
# its column's edges and leaves rows between them for the shared logic and for new buffers.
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

# pins
# Each group of pins is spread over its stretch of edge, on the tracks of two layers in turn, clear of the
# supply straps that run to that edge.
proc strap_spans {layer} {
  global core_lx core_ly core_ux core_uy
  set width $::env(PDN_${layer}_WIDTH)
  set pitch $::env(PDN_${layer}_PITCH)
  set offset $::env(PDN_${layer}_OFFSET)
  set start [expr {[string equal $layer M6] ? $core_ly : $core_lx}]
  set end [expr {[string equal $layer M6] ? $core_uy : $core_ux}]
  set spans {}
  for {set position [expr {$start + $offset}]} {$position < $end} {set position [expr {$position + $pitch / 2.0}]} {
    lappend spans [list [expr {$position - 0.1}] [expr {$position + $width + 0.1}]]
  }
  return $spans
}

proc edge_slots {layer from to} {
  global tech block
  set layer_obj [$tech findLayer $layer]
  set grid [$block findTrackGrid $layer_obj]
  if {[$layer_obj getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set step [expr {[string match {M[45]} $layer] ? 2 : 1}]
  set spans {}
  if {[info exists ::env(PDN_${layer}_PITCH)]} {
    set spans [strap_spans $layer]
  }
  set slots {}
  set count 0
  foreach track $tracks {
    set position [microns $track]
    if {$position < $from || $position > $to} {
      continue
    }
    if {[incr count] % $step} {
      continue
    }
    set free 1
    foreach span $spans {
      if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend slots [list $position $layer]
    }
  }
  return $slots
}

proc place_edge_pins {names edge from to} {
  global die_ux die_uy tech
  if {$edge eq "north" || $edge eq "south"} {
    set layers $::env(PIN_LAYERS_VERTICAL)
  } else {
    set layers $::env(PIN_LAYERS_HORIZONTAL)
  }
  set slots {}
  foreach layer $layers {
    set slots [concat $slots [edge_slots $layer $from $to]]
  }
  set slots [lsort -real -index 0 $slots]
  if {$edge eq "west" || $edge eq "east"} {
    set slots [lreverse $slots]
  }
  set count [llength $names]
  if {[llength $slots] < $count} {
    error "$count pins need more than the [llength $slots] places on the $edge edge from $from to $to"
  }
  set length $::env(PIN_LENGTH)
  set index 0
  foreach name $names {
    set slot [lindex $slots [expr {$count == 1 ? [llength $slots] / 2 : round($index * ([llength $slots] - 1.0) / ($count - 1))}]]
    lassign $slot position layer
    set width [microns [[$tech findLayer $layer] getWidth]]
    switch $edge {
      north { set location [list $position [expr {$die_uy - $length / 2}]]; set size [list $width $length] }
      south { set location [list $position [expr {$length / 2}]]; set size [list $width $length] }
      west { set location [list [expr {$length / 2}] $position]; set size [list $length $width] }
      east { set location [list [expr {$die_ux - $length / 2}] $position]; set size [list $length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc bus {name width {first 0}} {
  set bits {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# ports in the order of their patterns, each bus in bit order
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach port [get_ports -quiet $pattern] {
      lappend matches [get_property $port name]
    }
    if {![llength $matches]} {
      error "no port matches $pattern"
    }
    set names [concat $names [lsort -dictionary $matches]]
  }
  return $names
}

# west: precoder, clock and reset, north to south, between lane 0's table and capture macros
set west_pins [ports_in_order {clk rst_n pc_valid pc_data*}]
place_edge_pins $west_pins west [expr {$core_ly + $table_keepout_h}] [expr {$core_uy - $pair_keepout_h}]

# south: each pair's codes beside its table, dac_valid beside pair 0, rx_in in the channel
set code_width [expr {[llength [ports_in_order dac_code*]] / $pairs}]
set residue_width [expr {[llength [ports_in_order res_data*]] / $pairs}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set side [expr {$column_ux($pair) - $column_lx($pair) - $table_keepout_w - $halo}]
  set from [expr {[lindex $table_box($pair) 2] + $halo + 0.5}]
  set names [bus dac_code $code_width [expr {$pair * $code_width}]]
  if {$pair == 0} {
    lappend names dac_valid
  }
  place_edge_pins $names south $from [expr {$from + $side / 2}]
}
set rx_width [llength [ports_in_order rx_in*]]
place_edge_pins [bus rx_in $rx_width] south [expr {$channel_mid - $channel_w / 2 + 0.2}] [expr {$channel_mid + $channel_w / 2 - 0.2}]

# north: each pair's residues east of its capture macros, rx_out above rx_in, the handshake at the east strip
for {set pair 0} {$pair < $pairs} {incr pair} {
  set from [expr {[lindex $pair_box($pair) 2] + $halo + 0.2}]
  set to [expr {min($column_ux($pair), $channel_mid - $channel_w / 2) - 0.2}]
  set names [bus res_data $residue_width [expr {$pair * $residue_width}]]
  if {$pair == $pairs - 1} {
    lappend names res_valid
  }
  place_edge_pins $names north $from $to
}
place_edge_pins [bus rx_out $rx_width] north [expr {$channel_mid - $channel_w / 2 + 0.2}] [expr {$channel_mid + $channel_w / 2 - 0.2}]
place_edge_pins {frz_req frz_ack} north [expr {$channel_mid + $channel_w / 2 + 2}] [expr {$channel_mid + $channel_w / 2 + 8}]

# east: APB, interrupt and scan, north to south
set east_pins [ports_in_order [list pclk presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* \
  apb_pprot* apb_prdata* apb_pready apb_pslverr irq $::env(SCAN_ENABLE) $::env(SCAN_IN)* $::env(SCAN_OUT)*]]
place_edge_pins $east_pins east [expr {$core_ly + 5}] [expr {$core_uy - 5}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

# floorplan record
set record [open $report_dir/floorplan.txt w]
puts $record "cell_area [format %.1f $cell_area]"
puts $record "keepout_area [format %.1f $keepout]"
puts $record "die 0 0 [format %.3f $die_ux] [format %.3f $die_uy]"
puts $record "core [format %.3f $core_lx] [format %.3f $core_ly] [format %.3f $core_ux] [format %.3f $core_uy]"
puts $record "start_utilization [format %.3f [expr {$cell_area / ($core_w * $core_h - $keepout)}]]"
puts $record "planned_density [format %.3f $density]"
foreach region $regions {
  puts $record "region [lindex $region 0] [join [lmap value [lrange $region 1 4] {format %.3f $value}]]"
}
puts $record "lane_area [format %.1f $lane_area]"
for {set pair 0} {$pair < $pairs} {incr pair} {
  puts $record "pair${pair}_area [format %.1f $pair_area($pair)]"
}
puts $record "east_area [format %.1f $east_area]"
puts $record "engine_area [format %.1f $engine_area]"
puts $record "passthru_area [format %.1f $passthru_area]"
puts $record "shared_area [format %.1f $shared_area]"
puts $record "scan_growth_area [format %.1f $scan_growth]"
puts $record "port_buffer_area [format %.1f $buffer_growth]"
puts $record "filter_area [format %.1f $growth_area]"
puts $record "growth_band [format %.3f $growth_lx] [format %.3f [expr {$growth_lx + $growth_w}]]"
puts $record "passthru_cells $members"
foreach name [lsort [array names home_cells]] {
  puts $record "${name}_cells $home_cells($name)"
}
close $record

check_macros
save_checkpoint 1_floorplan
