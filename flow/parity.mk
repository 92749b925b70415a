# parity derivative dpd_parity: the low-power revision's function with parity on every memory word, laid out
# on the base's outline, pins and grid with macros of its own
PARITY_DIR ?= build/parity
PARITY_NETLIST_SYNTH ?= $(PARITY_DIR)/synth/dpd_synth.v
PARITY_PNR_DIR ?= $(PARITY_DIR)/pnr
PARITY_DEF = $(PARITY_PNR_DIR)/final.def
PARITY_NETLIST = $(PARITY_PNR_DIR)/final.v
PARITY_MACROS = fakeram7_256x34 fakeregfile_128x64 fakeregfile_32x46

# The fence moves east by this much, still under the pass-through pins, so that the lane columns take the
# room of the parity files and the wider capture pairs from the east strip (plan section Parity derivative).
PARITY_FENCE_SHIFT ?= 3.24

# floorplan of its own from the base's pins; grid, placement and the low-power revision's back end
PARITY_SDC = constraints/dpd_parity_func.sdc
PARITY_SHIFT_SDC = constraints/dpd_parity_shift.sdc
PARITY_FLOOR_SETTINGS = SDC_FILE=$(PARITY_SDC) SHIFT_SDC_FILE=$(PARITY_SHIFT_SDC) MACRO_NAMES='$(PARITY_MACROS)' CAPTURE_MACRO=fakeram7_256x34 PARITY_MACRO=fakeregfile_32x46 \
  SCRIPT_1_floorplan=flow/floorplan_parity.tcl INPUT_1_floorplan='$(PARITY_NETLIST_SYNTH) flow/labels.tcl $(FROZEN_BASE_DEF)' \
  FROZEN_BASE_DEF=$(FROZEN_BASE_DEF) FENCE_SHIFT=$(PARITY_FENCE_SHIFT) ENGINE_GROWTH=0 REGION_DENSITY_MAX=0.75
# the chains are reordered by clock leaf after the tree (flow/restitch.tcl)
PARITY_LAYOUT_SETTINGS = $(LP_LAYOUT_SETTINGS) SCAN_RESTITCH=1 RESTITCH_LEAF_BAND=10.8 \
  INPUT_7_cts='$$(RESULTS_DIR)/6_detail.odb $$(SDC_FILE) $$(SHIFT_SDC_FILE) flow/backend.tcl flow/backend.mk flow/restitch.tcl'

PARITY_LAYOUT = $(MAKE) --no-print-directory PNR_DIR=$(PARITY_PNR_DIR) NETLIST=$(PARITY_NETLIST_SYNTH) \
  $(PARITY_FLOOR_SETTINGS) $(PARITY_LAYOUT_SETTINGS)

.PHONY: parity-start parity-floorplan parity-place parity-detail parity-cts parity-route parity-layout
parity-start:
	@test -f $(FROZEN_BASE_DEF) || { echo "no base floorplan $(FROZEN_BASE_DEF): build the base's grid stage first"; exit 1; }
	@test -f $(PARITY_NETLIST_SYNTH) || { echo "no netlist $(PARITY_NETLIST_SYNTH): make parity-synth first"; exit 1; }

parity-floorplan: parity-start
	$(PARITY_LAYOUT) grid

parity-place: parity-start
	$(PARITY_LAYOUT) place

parity-detail: parity-start
	$(PARITY_LAYOUT) detail

parity-cts: parity-start
	$(PARITY_LAYOUT) cts

parity-route: parity-start
	$(PARITY_LAYOUT) route

parity-layout: parity-start
	$(PARITY_LAYOUT) finish gds power-sources

# the floorplan check with the derivative's macros and the 75% region bar
PARITY_CHECK_CONFIG = $(PARITY_DIR)/config.mk
$(PARITY_CHECK_CONFIG): flow/config.mk flow/parity.mk
	@mkdir -p $(@D)
	sed -e 's/^export ENGINE_GROWTH = .*/export ENGINE_GROWTH = 0/' \
	  -e 's/^export REGION_DENSITY_MAX = .*/export REGION_DENSITY_MAX = 0.75/' \
	  -e 's/^export MACRO_NAMES = .*/export MACRO_NAMES = $(PARITY_MACROS)/' \
	  -e 's/^export CAPTURE_MACRO = .*/export CAPTURE_MACRO = fakeram7_256x34\nexport PARITY_MACRO = fakeregfile_32x46/' \
	  -e 's/^export CHANNEL_WIDTH = .*/&\nexport FENCE_SHIFT = $(PARITY_FENCE_SHIFT)/' $< > $@

PARITY_CHECK_DEF ?= $(PARITY_DEF)
.PHONY: parity-floorplan-check
parity-floorplan-check: $(PARITY_CHECK_CONFIG)
	CHECK_DEF=$(PARITY_CHECK_DEF) CHECK_CONFIG=$(PARITY_CHECK_CONFIG) $(OPENROAD_SCRIPT) scripts/check_floorplan.tcl
