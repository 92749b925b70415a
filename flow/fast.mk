# speed grade dpd_fast: the metal revision's sources, synthesized and laid out anew with clk at 800 ps on the
# base's outline, pins, pin order, macros and supply grid
FAST_DIR ?= build/fast
FAST_SRC = $(FAST_DIR)/src
FAST_DESIGN = $(FAST_SRC)/design_fast.json
FAST_SDC = constraints/dpd_fast_func.sdc
FAST_SHIFT_SDC = constraints/dpd_fast_shift.sdc
FAST_PERIOD_NS = 0.8
FAST_NETLIST_SYNTH ?= $(FAST_DIR)/synth/dpd_synth.v
FAST_PNR_DIR ?= $(FAST_DIR)/pnr
FAST_DEF = $(FAST_PNR_DIR)/final.def
FAST_NETLIST = $(FAST_PNR_DIR)/final.v

# the grade's own settings, given on the command line of its runs so that the base's files stay as they are
# synthesis: the base's settings, with the grade's constraints
FAST_SYNTH_SETTINGS = SYNTH_SDC=$(FAST_SDC)
# layout: the base's stages and settings, with the grade's constraints, and the clock tree stage that moves a
# root buffer left far from its port to beside it (runs/clock-trees.rst, section Fix)
FAST_LAYOUT_SETTINGS = SDC_FILE=$(FAST_SDC) SHIFT_SDC_FILE=$(FAST_SHIFT_SDC) SCRIPT_7_cts=flow/cts_fast.tcl \
  CTS_ROOT_DISTANCE=20

.PHONY: fast-sources fast-design fast-bench fast-synth fast-start fast-detail fast-layout

# the metal revision's patched sources, unchanged
fast-sources:
	$(MAKE) --no-print-directory metal1-sources METAL1_DIR=$(FAST_DIR)

# design description with clk at the grade's period, so that the bench runs at 800 ps
fast-design:
	python3 eco/revision_design.py $(FAST_SRC) $(FAST_DESIGN) --sdc $(FAST_SDC) --period clk=$(FAST_PERIOD_NS)

fast-bench: fast-sources
	$(MAKE) --no-print-directory -C $(FAST_SRC) -I $(CURDIR) -f $(CURDIR)/tools/tools.mk \
	  BENCH_DIR=$(abspath $(FAST_DIR))/bench BENCH_TESTS='$(METAL1_TESTS)' BENCH_PERIOD=$(FAST_PERIOD_NS) bench

fast-synth:
	test -d $(FAST_SRC)/rtl || { echo "no grade sources in $(FAST_SRC): make fast-sources first"; exit 1; }
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(FAST_DIR)/synth $(FAST_SYNTH_SETTINGS) \
	  SYNTH_FILES="$$(cd $(FAST_SRC) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
	  | tr ' ' '\n' | sed 's|^|$(FAST_SRC)/|' | tr '\n' ' ')"

# The base's stages run on in their own rules, with the grid stage read from the base, as for the final
# revision. The base is never made from here.
FAST_LAYOUT = $(MAKE) --no-print-directory PNR_DIR=$(FAST_PNR_DIR) NETLIST=$(FAST_NETLIST_SYNTH) \
  SCRIPT_2_grid=flow/frozen.tcl INPUT_2_grid='$(FROZEN_BASE_DEF) $(FAST_NETLIST_SYNTH) flow/labels.tcl' \
  FROZEN_BASE_DEF=$(FROZEN_BASE_DEF) $(FAST_LAYOUT_SETTINGS)

fast-start:
	@test -f $(FROZEN_BASE_DEF) || { echo "no base floorplan $(FROZEN_BASE_DEF): build the base's grid stage first"; exit 1; }
	@test -f $(FAST_NETLIST_SYNTH) || { echo "no grade netlist $(FAST_NETLIST_SYNTH)"; exit 1; }

fast-place: fast-start
	$(FAST_LAYOUT) place

fast-detail: fast-start
	$(FAST_LAYOUT) detail

fast-layout: fast-start
	$(FAST_LAYOUT) finish gds power-sources

# The grade's clock tree is held to the base's mean insertion delay at SS, 407 ps in run clean5, and its port
# registers to the base's 44 ps about the mean.
FAST_CLOCK_LATENCY_LIMIT = 407

# outline, pins, macros and supply wiring are the base's
.PHONY: fast-compare-def fast-equivalence
fast-compare-def:
	python3 scripts/compare_def.py $(FINAL_DEF) $(FAST_DEF)

fast-equivalence:
	$(MAKE) --no-print-directory equivalence NETLIST=$(FAST_NETLIST) EQUIV_DIR=$(FAST_DIR)/equivalence \
	  SYNTH_DIR=$(FAST_DIR)/synth \
	  SYNTH_FILES="$$(cd $(FAST_SRC) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
	  | tr ' ' '\n' | sed 's|^|$(FAST_SRC)/|' | tr '\n' ' ')"

# hand-off views of the grade, modelled with its own constraints
FAST_VIEWS = $(MAKE) --no-print-directory PNR_DIR=$(FAST_PNR_DIR) VIEWS_DIR=build/views/dpd_fast \
  VIEWS_COMMITTED=views/dpd_fast VIEWS_SIGNOFF=build/signoff/dpd_fast SDC_FILE=$(FAST_SDC) SHIFT_SDC_FILE=$(FAST_SHIFT_SDC)
.PHONY: fast-views fast-views-rebuilt fast-views-install fast-check-liberty
fast-views:
	$(FAST_VIEWS) views
fast-views-rebuilt:
	$(FAST_VIEWS) views-rebuilt
fast-views-install:
	$(FAST_VIEWS) views-install
fast-check-liberty:
	$(FAST_VIEWS) check-liberty

# the whole grade: sources, synthesis and the layout on the base's floorplan
FAST_BUILD = fast-sources fast-design fast-synth fast-layout fast-views-rebuilt

# the project's own checks on the grade, as for the base
FAST_OWN_CHECKS = fast-compare-def fast-equivalence \
  scan-shift:NETLIST=$(FAST_NETLIST):SCAN_DIR=$(CHECKS_DIR)/fast_scan_shift \
  xprop:NETLIST=$(FAST_NETLIST):RTL_DESIGN=$(FAST_DESIGN):XPROP_DIR=$(CHECKS_DIR)/fast_xprop \
  vt-share:DEF=$(FAST_DEF):VT_NAME=vt_share_fast \
  check-floorplan:CHECK_DEF=$(FAST_DEF) \
  clock-report:CLOCK_DEF=$(FAST_DEF):REPORTS_DIR=$(FAST_PNR_DIR)/reports:SDC_FILE=$(FAST_SDC):CLOCK_LATENCY_LIMIT=$(FAST_CLOCK_LATENCY_LIMIT) \
  worst-paths:PATHS_RUN=build/signoff/dpd_fast:PATHS_OUT=build/paths/worst_paths_fast.rst \
  power-estimate:POWER_RUN=build/signoff/dpd_fast:POWER_OUT=build/power/estimate_dpd_fast.rst:POWER_LIMITS=signoff/dpd_fast.limits.toml \
  drop-maps:DROP_RUN=build/signoff/dpd_fast:DROP_NAME=dpd_fast \
  fast-views fast-check-liberty
