set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set def_file $::env(CHECK_DEF)

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

# settings
set text [read [open $config_file]]
foreach line [split $text \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    set setting($name) [string map [list {$(FLOW_HOME)} $::env(FLOW_HOME)] $value]
  }
}
foreach name {PLATFORM_DIR ASAP7_USE_VT MACRO_NAMES MACRO_HALO MACRO_PIN_ROOM PAIR_COUNT REGION_DENSITY_MAX ENGINE_GROWTH
              TABLE_MACRO CAPTURE_MACRO PAIR_INSTANCES EAST_INSTANCES ENGINE_INSTANCES PASSTHRU_INSTANCES HOME_SHARE_MIN
              SCAN_CLOCKS SCAN_CHAINS SCAN_ENABLE SCAN_IN SCAN_OUT SYNC_FIRST_STAGE SCAN_ENABLE_FANOUT MIN_ROUTING_LAYER
              MAX_ROUTING_LAYER DIE_ASPECT_RATIO CHANNEL_WIDTH} {
  if {![info exists setting($name)]} {
    fail "setting $name missing from $config_file"
    exit 1
  }
}
set halo $setting(MACRO_HALO)

# layout
set platform $setting(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $setting(ASAP7_USE_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $setting(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set scale [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  global scale
  return [expr {$value / $scale}]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$w > 0 && $h > 0 ? $w * $h : 0.0}]
}
proc plain {name} {
  return [string map {\\ ""} $name]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_lx die_ly die_ux die_uy
lassign $core core_lx core_ly core_ux core_uy
set core_w [expr {$core_ux - $core_lx}]
set core_h [expr {$core_uy - $core_ly}]
puts "die [format %.2f [expr {$die_ux - $die_lx}]] x [format %.2f [expr {$die_uy - $die_ly}]] um, core [format %.2f $core_w] x [format %.2f $core_h] um"

# outline: the die is 2:1 within 1%, long edges north and south
set die_w [expr {$die_ux - $die_lx}]
set die_h [expr {$die_uy - $die_ly}]
set aspect [expr {$die_w / $die_h}]
if {abs($aspect - $setting(DIE_ASPECT_RATIO)) > 0.01 * $setting(DIE_ASPECT_RATIO)} {
  fail "die width over height is [format %.3f $aspect], not $setting(DIE_ASPECT_RATIO)"
} else {
  pass "die width over height [format %.3f $aspect]"
}

# macros: orientation, flush edge, halo
# A level with a parity file beside each table has four macros a pair, the parity file at the south edge too.
set south_macros [list $setting(TABLE_MACRO)]
set pair_macros 3
if {[info exists setting(PARITY_MACRO)]} {
  lappend south_macros $setting(PARITY_MACRO)
  set pair_macros 4
}
set macros {}
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [plain [$inst getName]]
  set orient [$inst getOrient]
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if {$orient ni {R0 MY}} {
    fail "macro $name is $orient, not R0 or MY"
  }
  set master [[$inst getMaster] getName]
  set edge [expr {$master in $south_macros ? "south" : "north"}]
  if {$edge eq "north" && abs($y1 - $core_uy) > 0.001 || $edge eq "south" && abs($y0 - $core_ly) > 0.001} {
    fail "macro $name is not flush with the $edge core edge"
  }
  set keepout [list [expr {max($core_lx, $x0 - $halo)}] [expr {max($core_ly, $y0 - $halo)}] \
    [expr {min($core_ux, $x1 + $halo)}] [expr {min($core_uy, $y1 + $halo)}]]
  lappend keepouts $keepout
  set pin_side($inst) [expr {$orient eq "MY" ? "east" : "west"}]
  set keep_box($inst) $keepout
}
set macro_count [expr {$pair_macros * $setting(PAIR_COUNT)}]
if {[llength $macros] != $macro_count} {
  fail "[llength $macros] macros, not $macro_count"
}
set merged_keepout 0.0
foreach keepout $keepouts {
  set merged_keepout [expr {$merged_keepout + [overlap $keepout $core]}]
}
# the keep-outs of a back-to-back pair overlap, so each overlap is taken off once
for {set i 0} {$i < [llength $keepouts]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $keepouts]} {incr j} {
    set merged_keepout [expr {$merged_keepout - [overlap [lindex $keepouts $i] [lindex $keepouts $j]]}]
  }
}

# rows and cells stay out of the keep-outs
set intruders 0
foreach row [$block getRows] {
  set row_box [box_um [$row getBBox]]
  foreach keepout $keepouts {
    if {[overlap $row_box $keepout] > 1e-6} {
      incr intruders
    }
  }
}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    fail "cell [plain [$inst getName]] is not placed"
    continue
  }
  # filler cells of a finished layout are no placed logic
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  lappend cells $inst
}
foreach inst $cells {
  set box [box_um [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlap $box $keepout] > 1e-6} {
      incr intruders
      if {$intruders < 5} {
        puts "     [plain [$inst getName]] lies in a macro keep-out"
      }
    }
  }
}
if {$intruders} {
  fail "$intruders rows or cells inside macro keep-outs"
} else {
  pass "macros R0 or MY, flush, with [format %.1f $halo] um keep-outs clear"
}

# open rows on each pin side
foreach inst $macros {
  lassign $keep_box($inst) kx0 ky0 kx1 ky1
  lassign [box_um [$inst getBBox]] - y0 - y1
  if {$pin_side($inst) eq "east"} {
    set strip [list $kx1 $y0 [expr {$kx1 + $setting(MACRO_PIN_ROOM)}] $y1]
  } else {
    set strip [list [expr {$kx0 - $setting(MACRO_PIN_ROOM)}] $y0 $kx0 $y1]
  }
  lassign $strip sx0 - sx1 -
  set blocked [expr {$sx0 < $core_lx - 0.001 || $sx1 > $core_ux + 0.001}]
  foreach other $keepouts {
    if {$other ne $keep_box($inst) && [overlap $strip $other] > 1e-6} {
      set blocked 1
    }
  }
  if {$blocked} {
    fail "macro [plain [$inst getName]] has under $setting(MACRO_PIN_ROOM) um of rows on its $pin_side($inst) pin side"
  }
}

# regions: lane columns west of the pass-through fence, the fence, the east strip
# The fence is the region of the pass-through's group, and a lane's region that of the group that holds
# its registers.
set fence {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach inst [$group getInsts] {
    # tie cells take the names of the macro pins they hold, and may stand in another region
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [plain [$inst getName]]
    if {[regexp $setting(PASSTHRU_INSTANCES) $name] && [$region getRegionType] eq "EXCLUSIVE"} {
      set fence [box_um [lindex [$region getBoundaries] 0]]
      break
    } elseif {[regexp $setting(PAIR_INSTANCES) $name -> pair]} {
      set lane_box($pair) [box_um [lindex [$region getBoundaries] 0]]
      break
    }
  }
}
if {$fence eq ""} {
  fail "no pass-through fence"
  set fence [list $core_ux $core_ly $core_ux $core_uy]
}
lassign $fence fence_lx - fence_ux -
set pairs $setting(PAIR_COUNT)

# columns meet halfway between neighbouring lane regions; without them the columns share the width evenly
set edges [list $core_lx]
for {set pair 1} {$pair < $pairs} {incr pair} {
  if {[info exists lane_box($pair)] && [info exists lane_box([expr {$pair - 1}])]} {
    lappend edges [expr {([lindex $lane_box([expr {$pair - 1}]) 2] + [lindex $lane_box($pair) 0]) / 2}]
  } else {
    lappend edges [expr {$core_lx + $pair * ($fence_lx - $core_lx) / $pairs}]
  }
}
lappend edges $fence_lx
puts "lane columns from [join [lmap edge $edges {format %.2f $edge}] {, }] um,\
  [expr {[array size lane_box] == $pairs ? "by their regions" : "evenly, lacking lane regions"}]"
set regions {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  lappend regions lane$pair [list [lindex $edges $pair] $core_ly [lindex $edges [expr {$pair + 1}]] $core_uy]
}
lappend regions channel [list $fence_lx $core_ly $fence_ux $core_uy] east [list $fence_ux $core_ly $core_ux $core_uy]

set cell_area 0.0
set logic_area 0.0
set engine_area 0.0
foreach {name box} $regions {
  set used($name) 0.0
}
foreach inst $cells {
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set cell_area [expr {$cell_area + $area}]
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    set logic_area [expr {$logic_area + $area}]
  }
  if {[regexp $setting(ENGINE_INSTANCES) [plain [$inst getName]]]} {
    set engine_area [expr {$engine_area + $area}]
  }
  foreach {name region} $regions {
    set used($name) [expr {$used($name) + [overlap $box $region]}]
  }
}
set free_core [expr {$core_w * $core_h - $merged_keepout}]
puts "utilization [format %.1f [expr {100 * $cell_area / $free_core}]]% of the core outside the keep-outs,\
  [llength $cells] cells, [format %.0f $logic_area] um2 without taps"
set growth [expr {$setting(ENGINE_GROWTH) * $logic_area}]
foreach {name region} $regions {
  set free [expr {[overlap $region $core]}]
  foreach keepout $keepouts {
    set free [expr {$free - [overlap $region $keepout]}]
  }
  # and their overlap is given back once
  for {set i 0} {$i < [llength $keepouts]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $keepouts]} {incr j} {
      set both [overlap [lindex $keepouts $i] [lindex $keepouts $j]]
      if {$both > 0} {
        lassign [lindex $keepouts $i] ax0 ay0 ax1 ay1
        lassign [lindex $keepouts $j] bx0 by0 bx1 by1
        set common [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
        set free [expr {$free + [overlap $region $common]}]
      }
    }
  }
  set need $used($name)
  set note ""
  if {$name eq "east"} {
    set need [expr {$need + $growth}]
    set note " with [format %.0f $growth] um2 for the engine's growth"
  }
  if {$free <= 0} {
    fail "region $name has no free area"
    continue
  }
  set density [expr {$need / $free}]
  set line "region $name density [format %.1f [expr {100 * $density}]]%$note"
  if {$density > $setting(REGION_DENSITY_MAX)} {
    fail "$line, over [expr {100 * $setting(REGION_DENSITY_MAX)}]%"
  } else {
    pass $line
  }
}

# each lane's cells in its own column, the engine's and the registers' in the east strip
# Only registers, clock gates and macros keep their hierarchical names, so every other cell goes with the
# cells that it drives, by majority, as the floorplan counts them.
proc name_label {name} {
  global setting
  if {[regexp $setting(PAIR_INSTANCES) $name -> pair]} {
    return lane$pair
  } elseif {[regexp $setting(EAST_INSTANCES) $name]} {
    return east
  } elseif {[regexp $setting(PASSTHRU_INSTANCES) $name]} {
    return channel
  }
  return ""
}

proc cone_label {inst} {
  global label
  if {[info exists label($inst)]} {
    return $label($inst)
  }
  set label($inst) shared
  set votes {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        dict incr votes [cone_label [$load getInst]]
      }
    }
  }
  set best [majority $votes]

  # a cell that drives more than one region stays with the cells that drive it, where it drives those too,
  # so that a register's own feedback does not cross the die
  dict unset votes shared
  if {[dict size $votes] > 1 && [dict exists $votes [set source [source_label $inst]]]} {
    set best $source
  }
  set label($inst) $best
  return $best
}

# the region of the named cells that a cell's inputs come from, by majority
proc source_label {inst} {
  global source
  if {[info exists source($inst)]} {
    return $source($inst)
  }
  set source($inst) shared
  set votes {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set other [$driver getInst]
      set named [name_label [plain [$other getName]]]
      dict incr votes [expr {$named eq "" ? [source_label $other] : $named}]
    }
  }
  set source($inst) [majority $votes]
  return $source($inst)
}

proc majority {votes} {
  set best shared
  set most 0
  dict for {name count} $votes {
    if {$name ne "shared" && $count > $most} {
      set best $name
      set most $count
    }
  }
  return $best
}

interp recursionlimit {} 100000
foreach inst [$block getInsts] {
  set named [name_label [plain [$inst getName]]]
  if {$named ne "" || [[$inst getMaster] isBlock]} {
    set label($inst) [expr {$named eq "" ? "shared" : $named}]
  }
}
set homes {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  lappend homes lane$pair
}
lappend homes east
foreach home $homes {
  set members($home) 0
  set inside($home) 0
}
array set home_box $regions
foreach inst $cells {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    continue
  }
  set home [cone_label $inst]
  if {![info exists members($home)]} {
    continue
  }
  incr members($home)
  lassign [box_um [$inst getBBox]] x0 - x1 -
  lassign $home_box($home) hx0 - hx1 -
  set x [expr {($x0 + $x1) / 2}]
  if {$x >= $hx0 && $x < $hx1} {
    incr inside($home)
  }
}
foreach home $homes {
  set where [expr {$home eq "east" ? "the east strip" : "column [string range $home 4 end]"}]
  if {!$members($home)} {
    fail "$home has no cells"
    continue
  }
  set share [expr {double($inside($home)) / $members($home)}]
  set line "$home: $inside($home) of $members($home) cells ([format %.1f [expr {100 * $share}]]%) in $where"
  if {$share < $setting(HOME_SHARE_MIN)} {
    fail "$line, under [format %.0f [expr {100 * $setting(HOME_SHARE_MIN)}]]%"
  } else {
    pass $line
  }
}

# pin sides
set sides {
  west {clk rst_n pc_*}
  south {dac_* rx_in*}
  north {res_* frz_* rx_out*}
  east {pclk presetn apb_* irq scan_*}
}
set wrong 0
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set want ""
  foreach {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $edge
      }
    }
  }
  set placed 0
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set placed 1
      lassign [box_um $shape] x0 y0 x1 y1
      set layer [[$shape getTechLayer] getName]
      if {$y1 >= $die_uy - 0.001} {
        set edge north
      } elseif {$y0 <= $die_ly + 0.001} {
        set edge south
      } elseif {$x0 <= $die_lx + 0.001} {
        set edge west
      } elseif {$x1 >= $die_ux - 0.001} {
        set edge east
      } else {
        set edge inside
      }
      set position($name) [expr {($x0 + $x1) / 2}]
      if {$edge ne $want} {
        incr wrong
        if {$wrong < 6} {
          puts "     pin $name is on the $edge edge, not the $want"
        }
      }
      set pin_layer($name) $layer
    }
  }
  if {!$placed} {
    fail "pin $name is not placed"
  }
  incr pins
}
if {$wrong} {
  fail "$wrong of $pins pins on the wrong edge"
} else {
  pass "$pins pins on their edges"
}

# pass-through pins in the channel, centred on the fence, in bit order
# A level whose fence stands east of the base's gives the shift, and the channel stays centred on the base's.
set fence_shift [expr {[info exists setting(FENCE_SHIFT)] ? $setting(FENCE_SHIFT) : 0.0}]
set channel_lx [expr {($fence_lx + $fence_ux - $setting(CHANNEL_WIDTH)) / 2.0 - $fence_shift}]
set channel_ux [expr {$channel_lx + $setting(CHANNEL_WIDTH)}]
set order_faults 0
foreach bus {rx_in rx_out} {
  set last -1
  for {set bit 0} {[info exists position($bus\[$bit\])]} {incr bit} {
    set x $position($bus\[$bit\])
    if {$x < $channel_lx || $x > $channel_ux || $x <= $last} {
      incr order_faults
    }
    set last $x
  }
  if {$bit == 0} {
    incr order_faults
  }
}
if {$order_faults} {
  fail "$order_faults pass-through pins outside the channel or out of bit order"
} else {
  pass "pass-through pins in the channel, in bit order"
}

# routing layers
set top [[$tech findLayer $setting(MAX_ROUTING_LAYER)] getRoutingLevel]
set bottom [[$tech findLayer $setting(MIN_ROUTING_LAYER)] getRoutingLevel]
set limit [[$tech findLayer M7] getRoutingLevel]
if {$top > $limit || $bottom < 1} {
  fail "signal routing on $setting(MIN_ROUTING_LAYER) to $setting(MAX_ROUTING_LAYER), beyond M1 to M7"
}
set high 0
foreach name [array names pin_layer] {
  if {[[$tech findLayer $pin_layer($name)] getRoutingLevel] > $limit} {
    incr high
  }
}
# signal wires, from the DEF's routed nets, since the database's wires have no shape list in Tcl
set def_text [read [open $def_file]]
set first [string first "\nNETS " $def_text]
set last [string first "\nEND NETS" $def_text]
if {$first >= 0 && $last > $first} {
  foreach {- layer_name} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} [string range $def_text $first $last]] {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      fail "routed wire on unknown layer $layer_name"
    } elseif {[$layer getRoutingLevel] > $limit} {
      incr high
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getType] eq "ROUTING" && [[$shape getTechLayer] getRoutingLevel] > $limit} {
        incr high
        break
      }
    }
  }
}
if {$high} {
  fail "$high pins or nets above M7"
} elseif {$top <= $limit && $bottom >= 1} {
  pass "signals on $setting(MIN_ROUTING_LAYER) to $setting(MAX_ROUTING_LAYER), nothing above M7"
}

# scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# through buffers and inverters only, from a pin back to a port
proc source_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|HB|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return ""
}

set scan_flops {}
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    lappend scan_flops $inst
    set clock_of($inst) [clock_root [$inst findITerm CLK]]
    if {[source_port [$inst findITerm SE]] ne $setting(SCAN_ENABLE)} {
      fail "scan enable of [plain [$inst getName]] does not come from $setting(SCAN_ENABLE)"
    }
  }
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    fail "flop [plain [$inst getName]] has no scan"
  }
}

# the scan enable reaches its pins through a buffer tree
set tree_nets 0
set widest 0
set port [$block findBTerm $setting(SCAN_ENABLE)]
set pending [list [$port getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  incr tree_nets
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
if {$widest > $setting(SCAN_ENABLE_FANOUT)} {
  fail "a net of the $setting(SCAN_ENABLE) tree drives $widest pins, over $setting(SCAN_ENABLE_FANOUT)"
} else {
  pass "$setting(SCAN_ENABLE) reaches its pins over $tree_nets nets of at most $widest pins"
}

# follow each chain from its input port, through SI and QN, and on through buffers and inverters
proc follow {net out_port {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $out_port} {
      return [list end ""]
    }
  }
  set scan_inputs {}
  set repeaters {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend scan_inputs $inst
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      lappend repeaters $inst
    }
  }
  if {[llength $scan_inputs] > 1} {
    return [list fork [lindex $scan_inputs 0]]
  }
  if {[llength $scan_inputs] == 1} {
    return [list flop [lindex $scan_inputs 0]]
  }
  if {$depth < 64} {
    foreach inst $repeaters {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        set found [follow $next $out_port [expr {$depth + 1}]]
        if {[lindex $found 0] ne "none"} {
          return $found
        }
      }
    }
  }
  return [list none ""]
}

set chain 0
foreach clock $setting(SCAN_CLOCKS) count $setting(SCAN_CHAINS) {
  for {set index 0} {$index < $count} {incr index} {
    set lengths($chain) 0
    set port [$block findBTerm "$setting(SCAN_IN)\[$chain\]"]
    if {$port eq "NULL"} {
      fail "no port $setting(SCAN_IN)\[$chain\]"
      incr chain
      continue
    }
    set net [$port getNet]
    set out_port "$setting(SCAN_OUT)\[$chain\]"
    set last ""
    set ended 0
    set clocks {}
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
      lassign [follow $net $out_port] kind inst
      if {$kind eq "end"} {
        set ended 1
        break
      }
      if {$kind eq "fork"} {
        fail "chain $chain forks at [plain [$inst getName]]"
      }
      if {$kind eq "none"} {
        break
      }
      incr lengths($chain)
      set last $inst
      dict set clocks $clock_of($inst) 1
      if {[info exists member($inst)]} {
        fail "[plain [$inst getName]] is in chains $member($inst) and $chain"
        break
      }
      set member($inst) $chain
      set net [[$inst findITerm QN] getNet]
    }
    if {!$ended} {
      fail "chain $chain from $setting(SCAN_IN)\[$chain\] does not reach $setting(SCAN_OUT)\[$chain\]"
    }
    if {[dict size $clocks] > 1 || ([dict size $clocks] == 1 && [lindex [dict keys $clocks] 0] ne $clock)} {
      fail "chain $chain holds flops of [dict keys $clocks], not of $clock alone"
    }
    if {$last ne "" && [regexp $setting(SYNC_FIRST_STAGE) [$last getName]]} {
      fail "chain $chain ends on the synchronizer stage [plain [$last getName]]"
    }
    lappend counts($clock) $lengths($chain)
    puts "     chain $chain on $clock: $lengths($chain) flops"
    incr chain
  }
}
foreach inst $scan_flops {
  if {![info exists member($inst)]} {
    fail "[plain [$inst getName]] on $clock_of($inst) is in no chain"
  }
}
set first_clock [lindex $setting(SCAN_CLOCKS) 0]
if {[info exists counts($first_clock)] && [llength $counts($first_clock)] > 1} {
  set longest [tcl::mathfunc::max {*}$counts($first_clock)]
  set shortest [tcl::mathfunc::min {*}$counts($first_clock)]
  if {$longest == 0 || ($longest - $shortest) > 0.05 * $longest} {
    fail "$first_clock chains from $shortest to $longest flops, not within 5%"
  } else {
    pass "[llength $counts($first_clock)] $first_clock chains of $shortest to $longest flops"
  }
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
exit 0
