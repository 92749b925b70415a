source flow/load.tcl

read_db $::env(BREAK_INPUT)
set block [ord::get_db_block]

proc find_macro {pattern} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [plain_name $inst]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

proc first_cell {} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst findITerm VDD] ne "NULL"} {
      return $inst
    }
  }
  error "no standard cell"
}

# a fixed macro moves only once released
proc shift {inst distance} {
  set box [$inst getBBox]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[$box xMin] + [dbu $distance]}] [$box yMin]
  $inst setPlacementStatus FIRM
}

# one fault a case; the constraint cases take the checkpoint as it is
set table_0 [find_macro {g_pair\[0\].u_glitch.*}]
set table_1 [find_macro {g_pair\[1\].u_glitch.*}]
set residue_0 [find_macro {g_pair\[0\].u_capture.u_res_ram.*}]
switch -glob $::env(BREAK_CASE) {
  grid { shift $table_1 0.001 }
  core { shift $table_0 -0.54 }
  overlap { shift $residue_0 -4.32 }
  halo { shift $residue_0 1.08 }
  spacing { shift $residue_0 -0.054 }
  status { $table_0 setPlacementStatus PLACED }
  orient {
    set box [$table_1 getBBox]
    $table_1 setPlacementStatus PLACED
    $table_1 setOrient MX
    $table_1 setLocation [$box xMin] [$box yMin]
    $table_1 setPlacementStatus FIRM
  }
  cell_open { [[first_cell] findITerm VDD] disconnect }
  macro_open { [$table_1 findITerm VSS] disconnect }
  wrong_net { [[first_cell] findITerm VSS] connect [$block findNet VDD] }
  sdc_* {}
  default { error "no case $::env(BREAK_CASE)" }
}

write_db $result_dir/[file tail $::env(BREAK_INPUT)]
