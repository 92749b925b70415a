set platform $::env(PLATFORM_DIR)
set netlist $::env(SCAN_NETLIST)
set plusargs_file $::env(SCAN_PLUSARGS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
read_verilog $netlist
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ ""} $name]
}

# the loads of a net that carry the chain on: scan inputs of flops and scan output ports, reached through
# buffers and inverters, each with the count of inverters on its way
proc chain_loads {net} {
  set found {}
  set queue [list $net 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net inversions]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "$::env(SCAN_OUT)\\\[*" [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output [expr {$inversions + [string match *INV* $master]}]
        }
      }
    }
  }
  return $found
}

# clock port of a flop: up through buffers, inverters and clock gates
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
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
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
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

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}
set description {}

set failures 0
set chains 0
set args {}
while {[set start [$block findBTerm "$::env(SCAN_IN)\[$chains\]"]] ne "NULL"} {
  set chain $chains
  incr chains
  set net [$start getNet]
  set length 0
  set inversions 0
  set first ""
  set last ""
  set end "an open net"
  set members {}
  set clocks {}
  while {$net ne "NULL"} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set names [lmap load $loads {plain [expr {[lindex $load 0] eq "flop" ? [[lindex $load 1] getName] : [lindex $load 1]}]}]
      set end "[llength $loads] chain loads on net [plain [$net getName]] ([join [lrange $names 0 3] {, }])"
      break
    }
    lassign [lindex $loads 0] kind object count
    incr inversions $count
    if {$kind eq "port"} {
      set end $object
      break
    }
    set name [$object getName]
    if {[dict get $flops $name]} {
      set end "a loop back to [plain $name]"
      break
    }
    dict set flops $name [expr {$chain + 1}]
    lappend members [list [plain $name] [expr {$inversions % 2}]]
    dict set clocks [clock_port $object] 1
    incr length
    incr inversions
    if {$first eq ""} {
      set first [plain $name]
    }
    set last [plain $name]
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      set end "an open output of [plain $name]"
    }
  }
  set invert [expr {$inversions % 2}]
  if {$end ne "$::env(SCAN_OUT)\[$chain\]"} {
    puts "FAIL chain $chain from $::env(SCAN_IN)\[$chain\] ends after $length flops at $end"
    incr failures
  } else {
    puts "ok   chain $chain length $length, [expr {$invert ? "inverting" : "not inverting"}], first $first, last $last"
  }
  lappend args +length_$chain=$length +invert_$chain=$invert
  set clock [join [dict keys $clocks] ,]
  if {[dict size $clocks] != 1 || $clock eq ""} {
    puts "FAIL chain $chain is clocked from '$clock', not from one clock port"
    incr failures
  }
  lappend description [list $chain $clock $length $invert $members]
}

set stray [llength [lsearch -all [dict values $flops] 0]]
if {$stray} {
  set names [lmap {name chain} $flops {if {$chain} continue; plain $name}]
  puts "FAIL $stray scan flops on no chain, such as [join [lrange $names 0 4] {, }]"
  incr failures
}
if {$chains == 0} {
  puts "FAIL no port $::env(SCAN_IN)\[0\]"
  incr failures
}

# chain description: one line a chain, then its flops from scan input to scan output, each with the
# polarity of the scan input's bit that it holds
if {[info exists ::env(SCAN_DESCRIPTION)]} {
  set channel [open $::env(SCAN_DESCRIPTION) w]
  puts $channel "design $::env(DESIGN_NAME)"
  puts $channel "shift $::env(SCAN_ENABLE) 1"
  puts $channel "chains $chains"
  foreach entry $description {
    lassign $entry chain clock length invert members
    puts $channel "chain $chain in $::env(SCAN_IN)\[$chain\] out $::env(SCAN_OUT)\[$chain\] clock $clock length $length invert $invert"
    set position 0
    foreach member $members {
      lassign $member name polarity
      puts $channel "flop $chain $position $name [expr {$polarity ? "inverted" : "true"}]"
      incr position
    }
  }
  close $channel
}

set channel [open $plusargs_file w]
puts $channel "+chains=$chains"
puts $channel [join $args \n]
close $channel
puts "scan trace: $chains chains, [dict size $flops] scan flops, $failures failures"
exit [expr {$failures ? 1 : 0}]
