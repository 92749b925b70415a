source [file dirname [info script]]/backend.tcl

load_checkpoint 9_eco

# fill
# Decap cells are left out, because their metal can break the spacing to wires already routed.
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# fill count and area
set block [ord::get_db_block]
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    incr fill
  }
}
set record [open $report_dir/10_finish.txt w]
puts $record "fill cells $fill"
close $record
report_design_area >> $report_dir/10_finish.txt

# The grid stage runs the M5 straps to the die's edges and makes them supply pins there. The block's supply
# pins stay the base's M7 straps, so those shapes come off the pins and stay wires.
set m5 [[[ord::get_db] getTech] findLayer M5]
set shapes 0
foreach name {VDD VSS} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m5} {
        odb::dbBox_destroy $box
        incr shapes
      }
    }
  }
}
puts "M5 shapes taken off the supply pins: $shapes"

# final layout and netlist, without fill and taps in the netlist
save_checkpoint 10_finish
write_def $::env(FINAL_DEF)
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(FINAL_NETLIST)
