# region labels of instances
# Only registers, clock gates and macros keep their hierarchical names in the flat netlist, so each
# other cell, the top level's registers too, is counted with the cells that it drives, by majority.
proc name_label {name} {
  if {[regexp $::env(PAIR_INSTANCES) $name -> pair]} {
    return pair$pair
  } elseif {[regexp $::env(ENGINE_INSTANCES) $name]} {
    return engine
  } elseif {[regexp $::env(EAST_INSTANCES) $name]} {
    return east
  } elseif {[regexp $::env(PASSTHRU_INSTANCES) $name]} {
    return passthru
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
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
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
      set named [name_label [plain_name $other]]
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
