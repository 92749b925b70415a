export DESIGN_NAME = dpd_top
export PLATFORM = asap7
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export NUM_CORES ?= 4

# libraries
export ASAP7_USE_VT ?= LVT RVT SLVT
export SLOW_CORNER = SS
export FAST_CORNER = FF
export MACRO_NAMES = fakeram7_256x32 fakeregfile_128x64
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*

# floorplan
export PLACE_SITE = asap7sc7p5t
export CORE_UTILIZATION = 50
# die width over height: the top places the block as a 2:1 rectangle, long edges north and south
export DIE_ASPECT_RATIO = 2
export CORE_MARGIN_X = 1.08
export CORE_MARGIN_Y = 2.16
export CORE_STEP_X = 0.108
export CORE_STEP_Y = 2.16
# frozen from the base netlist at M = 4 by the 50% rule inside a 2:1 die (netlist of 9c91b17, whose logic
# the frozen RTL keeps unchanged): 6,537 um2 of cells and 5,409 um2 of keep-outs give 18,482 um2
export CORE_WIDTH ?= 196.56
export CORE_HEIGHT ?= 95.04
# the region areas that set the columns, macros and pins, frozen with the released netlist of release 1.5
export FLOORPLAN_AREAS ?= flow/floorplan_areas.tcl
export MACRO_HALO = 2
# least gap between the two capture macros of a pair, the 72 nm that wide M4 needs: the 10 nm left by
# rounding to a site gave the router 16 spacing markers between their obstructions, and 64 nm left 4 on M4
export MACRO_SPACING = 0.072
export MACRO_PIN_ROOM = 5
export PAIR_COUNT = 4
# The pass-through's 160 pins on each edge need 8.64 um of edge between the M5 and M7 straps, and its 320
# flops and their port buffers fill a fence of 3.78 um to about 56% when routed. With the 0.544 um M7 straps
# an 8 um stretch had 156 places. Routed, a fence of 4.32 um sat at 47% and one of 3.24 um at 65%.
export CHANNEL_WIDTH = 8.64
export PASSTHRU_FENCE_WIDTH = 3.78
# The east strip keeps room for the whitening filter of the final revision, whose synthesized cells are 5.0%
# of the base's. With the 8% of the plan the lane columns reached 65 to 66% once routed.
export ENGINE_GROWTH = 0.05
export REGION_DENSITY_MAX = 0.65
export REGION_GAP = 2.16
# Least share of a lane's cells in its own column, and of the east strip's in the strip. At M = 4 the
# repeaters on the wires between them left 1 to 4% outside, and without regions up to 84% lay elsewhere.
export HOME_SHARE_MIN = 0.9
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25

# object names, as regular expressions on instance names
export TABLE_MACRO = fakeregfile_128x64
export CAPTURE_MACRO = fakeram7_256x32
export PAIR_INSTANCES = ^[^.]*\[([0-9])\]\.
export EAST_INSTANCES = ^(u_adapt|u_seq|u_regs|u_apb)\.
export ENGINE_INSTANCES = ^u_adapt\.
export PASSTHRU_INSTANCES = ^u_passthru\.

# pins
export PIN_LAYERS_HORIZONTAL = M4 M6
export PIN_LAYERS_VERTICAL = M5 M7
export PIN_LENGTH = 0.3

# power grid
# About 140 mA flows in 0.018 mm2, 7.6 uA/um2, so a rail that feeds 0.54 um of rows carries 4 uA/um.
# An M2 rail (46 ohm/um) fed from one end over 5.4 um then drops 3 mV, 0.5% of 0.7 V. Straps of each
# net every 5.4 um on M5, M6 and M7 keep every rail, also one cut short by a macro halo, that close to
# an M5 strap of its net, and put every macro under M7 straps of both nets. At 10.8 um the table at the
# west edge, fed from M7 at its edge only, dropped 6.7%. Fed only where the top's M8 straps cross the M7
# straps, that table dropped 1.59% with M6 and M7 straps of 0.288 um, 1.28% with the M7 straps twice as
# wide and 1.07% with both. With both wide, global routing crowded lane 3 and setup missed by 59 ps.
# The table of lane 0, flush with the west edge, still dropped 1.51% under one VDD strap while the others,
# with M6 current from both sides, dropped 1.05%. Straps from 0.3 um into the core put two of each net over it.
export PDN_RAIL_WIDTH = 0.018
export PDN_M5_WIDTH = 0.12
export PDN_M5_PITCH = 5.4
export PDN_M5_OFFSET = 1.35
export PDN_M6_WIDTH = 0.288
export PDN_M6_PITCH = 5.4
export PDN_M6_OFFSET = 1.35
export PDN_M7_WIDTH = 0.544
export PDN_M7_PITCH = 5.4
export PDN_M7_OFFSET = 0.3
export PDN_MACRO_M5_PITCH = 2.4
export PDN_CUT_PITCH = 0.34 0.08

# the top's grid over the block, as the integration notes give it: M8 straps across, one of each net every
# 10.8 um, 1.6 um wide, centred at these heights above the die's south edge, with vias to the block's M7
# straps wherever they cross one of the same net
export TOP_FEED_LAYER = M7
export TOP_M8_PITCH = 10.8
export TOP_M8_WIDTH = 1.6
export TOP_M8_VSS_OFFSET = 2.7
export TOP_M8_VDD_OFFSET = 8.1

# scan
export SCAN_CLOCKS = clk pclk
export SCAN_CHAINS = 8 1
export SCAN_ENABLE = scan_en
export SCAN_ENABLE_FANOUT = 64
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_BAND = 2.16
export SYNC_FIRST_STAGE = \.first_stage
# registers with a synchronous reset, by the names that synthesis gives them
export RESET_FLOP = \$$_SDFF
export SCAN_SWAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

# spares for metal-only ECOs, about 1% of the placed cells: kits of eleven cells and a tie cell, seven in each
# lane column, eight in the east strip and two on each side of the pass-through fence
# The library has no two-input multiplexer; the AO22 with one of the inverters makes one.
export SPARE_KIT = INVx2 INVx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI21x1 OAI21x1 AO22x1 SDFHx1
export SPARE_TIE = TIELOx1
export SPARE_VT = R
export SPARE_KITS_LANE = 7
export SPARE_KITS_EAST = 8
export SPARE_KITS_FENCE = 4

# placement
export PLACE_DENSITY = 0.65
export CLOCK_WIRE_LAYER = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# repair
export PORT_BUFFER = BUFx2_ASAP7_75t_R
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# drop estimate: this activity gives about 90 mW with the macros' own views
export IR_ACTIVITY = 0.6
export IR_SUPPLY = 0.7
