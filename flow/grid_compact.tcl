source [file dirname [info script]]/load.tcl

load_checkpoint 1_floorplan
check_macros

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5 and M7 up and M6 across; the M7 straps are the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
# The M5 straps run through the core. Left to end at their last M6 crossing, two VDD straps beside the
# residue macros of lanes 1 and 3 stopped 3.4 um short of the north edge, where the nearest VDD strap of the
# top's M8 lies 7 um lower on this outline, and the top rows east of lane 3's residue macro dropped 1.56%.
# The grid can only run them to the die's edges, where it makes them pins as well; the finish stage takes
# those off.
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET) \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -pitch $::env(PDN_M7_PITCH) -offset $::env(PDN_M7_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own via arrays here break the V6 cut spacing of the rule deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_CUT_PITCH)

# macros: M5 straps over each macro, down to its M4 supply pins and up to the M6 straps
# The core straps stop half a halo from a macro, so that they still reach the last rail before it.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [expr {$::env(MACRO_HALO) / 2.0}]
add_pdn_stripe -grid macros -layer M5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_MACRO_M5_PITCH) -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen -failed_via_report $report_dir/grid_failed_vias.rpt

check_power_grid -net VDD
check_power_grid -net VSS

check_supplies
save_checkpoint 2_grid
