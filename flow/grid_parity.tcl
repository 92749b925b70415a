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
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -pitch $::env(PDN_M7_PITCH) -offset $::env(PDN_M7_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own via arrays here break the V6 cut spacing of the rule deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_CUT_PITCH)

# parity files: the specification's 4 mW and their read clocks' own power come through a macro of 6 x 17 um,
# so they take wider M5 straps at half the pitch and M6 straps of their own, tied to the M7 straps above
# (with the base's macro grid alone their VDD dropped 2.47% at sign-off's power, attempt p3)
define_pdn_grid -name parity_macros -voltage_domains CORE -macro -cells $::env(PARITY_MACRO) \
  -halo [expr {$::env(MACRO_HALO) / 2.0}]
add_pdn_stripe -grid parity_macros -layer M5 -width $::env(PARITY_M5_WIDTH) -pitch $::env(PARITY_M5_PITCH) -offset 0.3
add_pdn_stripe -grid parity_macros -layer M6 -width $::env(PDN_M6_WIDTH) -pitch $::env(PARITY_M6_PITCH) -offset 0.675
add_pdn_connect -grid parity_macros -layers {M4 M5}
add_pdn_connect -grid parity_macros -layers {M5 M6}
add_pdn_connect -grid parity_macros -layers {M6 M7} -cut_pitch $::env(PDN_CUT_PITCH)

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
