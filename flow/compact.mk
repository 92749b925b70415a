# compact derivative dpd_compact: the metal revision's function and synthesized netlist, laid out anew on a
# 2:1 outline three rows lower than the base's, with the base's constraints, pins in the base's order and the
# base's supply grid widths and pitches
COMPACT_DIR ?= build/compact
COMPACT_SRC = $(COMPACT_DIR)/src
COMPACT_DESIGN = $(COMPACT_SRC)/design_metal1.json
COMPACT_NETLIST_SYNTH ?= $(COMPACT_DIR)/synth/dpd_synth.v
COMPACT_PNR_DIR ?= $(COMPACT_DIR)/pnr
COMPACT_DEF = $(COMPACT_PNR_DIR)/final.def
COMPACT_NETLIST = $(COMPACT_PNR_DIR)/final.v

# The derivative's own settings, given on the command line of its runs so that the base's files stay as they
# are (doc/plan.rst, section Compact derivative):
# - the compact slot's outline, 41 rows of 183.6 um, without the final revision's filter band;
# - each lane's capture pair beside its table, not above it, with 4 um of open rows on the macros' pin sides;
# - the base's grid, with its M5 straps run through the core, and kept off the supply pins at the finish;
# - no buffers from setup repair before the tree;
# - the speed grade's tree stage, which moves a root left far from its port to beside it;
# - a floor of -60 ps on the global routes, since their estimate read the readback paths from the far lanes
#   57 ps worse than the extraction of the detailed routes (attempt a4: -45.4 ps, then +12.1 ps);
# - an ECO stage of its own, which pads the earliest branches of the tree on the extraction until the
#   registers lie within 36 ps, repairs with a margin on slew, and mends what is left by faster threshold
#   voltages in place; the pads' delays at SS are those that the route stage measured
#   (build/compact/pnr/reports/8_route_branches.txt).
COMPACT_LAYOUT_SETTINGS = CORE_WIDTH=183.6 CORE_HEIGHT=88.56 ENGINE_GROWTH=0 FLOORPLAN_AREAS=flow/floorplan_areas_compact.tcl \
  SCRIPT_1_floorplan=flow/floorplan_compact.tcl MACRO_PIN_ROOM=4 SCRIPT_2_grid=flow/grid_compact.tcl \
  SCRIPT_4_place=flow/place_compact.tcl SCRIPT_6_detail=flow/detail_compact.tcl \
  SCRIPT_7_cts=flow/cts_fast.tcl CTS_ROOT_DISTANCE=20 ROUTE_SLACK_FLOOR=-60 \
  SCRIPT_9_eco=flow/eco_compact.tcl ECO_ROUTE_CALLS=3 ECO_SLEW_MARGIN=10 ECO_SWAP_PASSES=3 \
  CLOCK_TRIM_BOUND=36 CLOCK_TRIM_PADS='BUFx2_ASAP7_75t_SL 14 BUFx2_ASAP7_75t_L 18 BUFx2_ASAP7_75t_R 24' \
  SCRIPT_10_finish=flow/finish_compact.tcl

COMPACT_LAYOUT = $(MAKE) --no-print-directory PNR_DIR=$(COMPACT_PNR_DIR) NETLIST=$(COMPACT_NETLIST_SYNTH) \
  $(COMPACT_LAYOUT_SETTINGS)

.PHONY: compact-sources compact-design compact-synth compact-same-netlist compact-start compact-floorplan \
  compact-place compact-detail compact-route compact-layout compact-global compact-global-run

# the metal revision's patched sources and synthesis, in a folder of their own so that both levels can be
# built side by side
compact-sources:
	$(MAKE) --no-print-directory metal1-sources METAL1_DIR=$(COMPACT_DIR)

compact-design:
	python3 eco/revision_design.py $(COMPACT_SRC) $(COMPACT_DESIGN)

compact-synth:
	test -d $(COMPACT_SRC)/rtl || { echo "no sources in $(COMPACT_SRC): make compact-sources first"; exit 1; }
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(COMPACT_DIR)/synth \
	  SYNTH_FILES="$$(cd $(COMPACT_SRC) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
	  | tr ' ' '\n' | sed 's|^|$(COMPACT_SRC)/|' | tr '\n' ' ')"

# the derivative's netlist must be the metal revision's, byte for byte
compact-same-netlist:
	cmp $(COMPACT_NETLIST_SYNTH) $(METAL1_DIR)/synth/dpd_synth.v && echo "netlist equal to the metal revision's"

compact-start:
	@test -f $(COMPACT_NETLIST_SYNTH) || { echo "no netlist $(COMPACT_NETLIST_SYNTH): make compact-synth first"; exit 1; }

compact-floorplan: compact-start
	$(COMPACT_LAYOUT) floorplan

compact-place: compact-start
	$(COMPACT_LAYOUT) place

compact-detail: compact-start
	$(COMPACT_LAYOUT) detail

compact-route: compact-start
	$(COMPACT_LAYOUT) route

compact-layout: compact-start
	$(COMPACT_LAYOUT) finish gds power-sources

# the route stage's global steps alone, on the tree's database, to judge a layout before the detailed route
COMPACT_GLOBAL = $(COMPACT_PNR_DIR)/results/8_global.odb
$(COMPACT_GLOBAL): $(COMPACT_PNR_DIR)/results/7_cts.odb flow/global_trial.tcl flow/backend.tcl
	REPORTS_DIR=$(COMPACT_PNR_DIR)/reports RESULTS_DIR=$(COMPACT_PNR_DIR)/results $(COMPACT_LAYOUT) compact-global-run

compact-global: compact-start
	$(COMPACT_LAYOUT) cts
	$(MAKE) --no-print-directory $(COMPACT_GLOBAL)

compact-global-run:
	@mkdir -p $(LOGS_DIR)
	$(call run_layout,flow/global_trial.tcl,$(LOGS_DIR)/8_global.log) > /dev/null \
	  || { tail -n 30 $(LOGS_DIR)/8_global.log; rm -f $(RESULTS_DIR)/8_global.odb; exit 1; }

# pictures of an attempt: the placed layout and the congestion map of its global route
COMPACT_PICTURES ?= build/compact/pictures
.PHONY: compact-pictures congestion-map-bad
compact-pictures:
	@test -f $(COMPACT_GLOBAL) || { echo "no global route $(COMPACT_GLOBAL): make compact-global first"; exit 1; }
	@mkdir -p $(COMPACT_PICTURES)
	PICTURE_DEF=$(COMPACT_PNR_DIR)/results/6_detail.def PICTURE_PNG=$(COMPACT_PICTURES)/placed.png \
	  PICTURE_RESOLUTION=0.3 PICTURE_CELLS_ONLY=1 QT_QPA_PLATFORM=offscreen $(OPENROAD_SCRIPT) flow/picture.tcl > /dev/null
	python3 scripts/congestion_map.py $(COMPACT_PNR_DIR)/reports/8_global.guide \
	  $(COMPACT_PNR_DIR)/reports/8_global_congestion.rpt $(COMPACT_PICTURES)/congestion.png

# the map must refuse a guide file that ends inside a net
congestion-map-bad:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/congestion_map.py tests/cases/congestion_bad.guide tests/cases/congestion_bad.rpt \
	  $(CHECKS_DIR)/congestion_bad.png > $(CHECKS_DIR)/congestion_bad.txt 2>&1; status=$$?; \
	  cat $(CHECKS_DIR)/congestion_bad.txt; \
	  if [ $$status -eq 1 ] && grep -q 'congestion_bad.guide: ends inside a net' $(CHECKS_DIR)/congestion_bad.txt; then \
	    echo "guide file that ends inside a net rejected"; \
	  else \
	    echo "guide file that ends inside a net not rejected (exit $$status)"; exit 1; \
	  fi

# The floorplan check takes the derivative's settings: no filter band, 4 um of open rows on the macros' pin
# sides, and the routed density bar of 80% that leaves room for ECO buffers.
COMPACT_CHECK_CONFIG = $(COMPACT_DIR)/config.mk
$(COMPACT_CHECK_CONFIG): flow/config.mk flow/compact.mk
	@mkdir -p $(@D)
	sed -e 's/^export ENGINE_GROWTH = .*/export ENGINE_GROWTH = 0/' -e 's/^export MACRO_PIN_ROOM = .*/export MACRO_PIN_ROOM = 4/' \
	  -e 's/^export REGION_DENSITY_MAX = .*/export REGION_DENSITY_MAX = 0.80/' $< > $@

COMPACT_CHECK_DEF ?= $(COMPACT_DEF)
.PHONY: compact-floorplan-check compact-spares compact-equivalence
compact-floorplan-check: $(COMPACT_CHECK_CONFIG)
	CHECK_DEF=$(COMPACT_CHECK_DEF) CHECK_CONFIG=$(COMPACT_CHECK_CONFIG) $(OPENROAD_SCRIPT) scripts/check_floorplan.tcl

# the base's 480 spare cells, none of them in use
compact-spares:
	python3 scripts/spare_usage.py $(COMPACT_NETLIST) 0 | tee $(CHECKS_DIR)/compact_spares.txt
	grep -q ' of 480 in 40 kits' $(CHECKS_DIR)/compact_spares.txt

compact-equivalence:
	$(MAKE) --no-print-directory equivalence NETLIST=$(COMPACT_NETLIST) EQUIV_DIR=$(COMPACT_DIR)/equivalence \
	  SYNTH_DIR=$(COMPACT_DIR)/synth \
	  SYNTH_FILES="$$(cd $(COMPACT_SRC) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
	  | tr ' ' '\n' | sed 's|^|$(COMPACT_SRC)/|' | tr '\n' ' ')"

# hand-off views of the derivative, with the base's constraints
COMPACT_VIEWS = $(MAKE) --no-print-directory PNR_DIR=$(COMPACT_PNR_DIR) VIEWS_DIR=build/views/dpd_compact \
  VIEWS_COMMITTED=views/dpd_compact VIEWS_SIGNOFF=build/signoff/dpd_compact
.PHONY: compact-views compact-views-rebuilt compact-views-install compact-check-liberty
compact-views:
	$(COMPACT_VIEWS) views
compact-views-rebuilt:
	$(COMPACT_VIEWS) views-rebuilt
compact-views-install:
	$(COMPACT_VIEWS) views-install
compact-check-liberty:
	$(COMPACT_VIEWS) check-liberty

# the base's bound on the mean insertion delay at SS, 407 ps in run clean5
COMPACT_CLOCK_LATENCY_LIMIT = 407

COMPACT_BUILD = compact-sources compact-design compact-synth compact-layout compact-views-rebuilt

COMPACT_OWN_CHECKS = compact-same-netlist compact-compare-def compact-compare-def-bad compact-floorplan-check \
  compact-spares compact-equivalence \
  scan-shift:NETLIST=$(COMPACT_NETLIST):SCAN_DIR=$(CHECKS_DIR)/compact_scan_shift \
  xprop:NETLIST=$(COMPACT_NETLIST):RTL_DESIGN=$(COMPACT_DESIGN):XPROP_DIR=$(CHECKS_DIR)/compact_xprop \
  vt-share:DEF=$(COMPACT_DEF):VT_NAME=vt_share_compact \
  clock-report:CLOCK_DEF=$(COMPACT_DEF):REPORTS_DIR=$(COMPACT_PNR_DIR)/reports:CLOCK_LATENCY_LIMIT=$(COMPACT_CLOCK_LATENCY_LIMIT) \
  worst-paths:PATHS_RUN=build/signoff/dpd_compact:PATHS_OUT=build/paths/worst_paths_compact.rst \
  power-estimate:POWER_RUN=build/signoff/dpd_compact:POWER_OUT=build/power/estimate_dpd_compact.rst:POWER_LIMITS=signoff/dpd_compact.limits.toml \
  drop-maps:DROP_RUN=build/signoff/dpd_compact:DROP_NAME=dpd_compact \
  cell-kinds:CELL_KINDS_LEVELS=dpd_compact \
  compact-views compact-check-liberty
