# low-power revision dpd_lp: the final revision's function with its own clocking of the memories, laid out on
# the base's floorplan and grid
LP_DESIGN = $(LP_SRC)/design_lp.json
LP_NETLIST_SYNTH ?= $(LP_DIR)/synth/dpd_synth.v
LP_PNR_DIR ?= $(LP_DIR)/pnr
LP_DEF = $(LP_PNR_DIR)/final.def
LP_NETLIST = $(LP_PNR_DIR)/final.v

# layout: the base's stages on the base's grid, with setup repair before the tree that sizes and does not
# buffer, and a tree stage of the revision's own
LP_HOLD_MARGIN ?= 6
LP_BRANCH_TOLERANCE ?= 3
LP_LAYOUT_SETTINGS = SCRIPT_4_place=flow/place_compact.tcl SCRIPT_6_detail=flow/detail_compact.tcl \
  SCRIPT_7_cts=flow/cts_lp.tcl CTS_ROOT_DISTANCE=10 CTS_LEAF_BUFFER=BUFx4f_ASAP7_75t_L \
  CTS_BUFFERS='BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L' HOLD_SLACK_MARGIN=$(LP_HOLD_MARGIN) \
  CLOCK_BRANCH_TOLERANCE=$(LP_BRANCH_TOLERANCE) SCRIPT_9_eco=flow/eco_lp.tcl ECO_ROUTE_CALLS=3 ECO_SLEW_MARGIN=10 \
  ECO_SWAP_PASSES=3 CLOCK_TRIM_BOUND=36 $(LP_CLOCK_SETTINGS)
# The tree is held under the level's latency bound and within the skew bound of 44 ps (flow/backend.tcl):
# before the tree and route stages set their targets, register branches that lag the median by more than
# 30 and 10 ps step the repeaters that only they use one threshold voltage faster, and the ECO trims the
# routed tree to 36 ps of late arrivals at SS by threshold voltage, which needs no new wires.
LP_CLOCK_SETTINGS = CLOCK_TREE_SPREAD=30 CLOCK_ROUTE_SPREAD=10 CLOCK_THRESHOLD_SKEW=36

LP_LAYOUT = $(MAKE) --no-print-directory PNR_DIR=$(LP_PNR_DIR) NETLIST=$(LP_NETLIST_SYNTH) \
  SCRIPT_2_grid=flow/frozen.tcl INPUT_2_grid='$(FROZEN_BASE_DEF) $(LP_NETLIST_SYNTH) flow/labels.tcl' \
  FROZEN_BASE_DEF=$(FROZEN_BASE_DEF) $(LP_LAYOUT_SETTINGS)

.PHONY: lp-design lp-synth lp-start lp-place lp-detail lp-cts lp-route lp-layout

lp-design:
	python3 eco/revision_design.py $(LP_SRC) $(LP_DESIGN) FINAL_CASES='"{source}/tests/cases/final/"'

lp-synth:
	test -d $(LP_SRC)/rtl || { echo "no sources in $(LP_SRC): make lp-sources first"; exit 1; }
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(LP_DIR)/synth \
	  SYNTH_FILES="$$(cd $(LP_SRC) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
	  | tr ' ' '\n' | sed 's|^|$(LP_SRC)/|' | tr '\n' ' ')"

lp-start:
	@test -f $(FROZEN_BASE_DEF) || { echo "no base floorplan $(FROZEN_BASE_DEF): build the base's grid stage first"; exit 1; }
	@test -f $(LP_NETLIST_SYNTH) || { echo "no netlist $(LP_NETLIST_SYNTH): make lp-synth first"; exit 1; }

lp-place: lp-start
	$(LP_LAYOUT) place

lp-detail: lp-start
	$(LP_LAYOUT) detail

lp-cts: lp-start
	$(LP_LAYOUT) cts

lp-route: lp-start
	$(LP_LAYOUT) route

lp-layout: lp-start
	$(LP_LAYOUT) finish gds power-sources

# standard-cell power of a stage's database, with the activity of a signed-off run, to judge an attempt
# before routing
STAGE_POWER_ACTIVITY ?= build/signoff/dpd_lp/activity/activity.tcl
STAGE_POWER_PINS ?= all
LP_STAGES ?= 4_place 6_detail 7_cts
.PHONY: lp-stage-power
lp-stage-power:
	@test -f $(STAGE_POWER_ACTIVITY) || { echo "no activity $(STAGE_POWER_ACTIVITY): sign off a layout of the revision first"; exit 1; }
	@mkdir -p $(LP_PNR_DIR)/reports $(LP_PNR_DIR)/logs
	@for stage in $(LP_STAGES); do \
	  STAGE_ODB=$(LP_PNR_DIR)/results/$$stage.odb STAGE_ACTIVITY=$(STAGE_POWER_ACTIVITY) STAGE_ACTIVITY_PINS=$(STAGE_POWER_PINS) \
	    STAGE_OUT=$(LP_PNR_DIR)/reports/$${stage}_power.txt RESULTS_DIR=$(LP_PNR_DIR)/results REPORTS_DIR=$(LP_PNR_DIR)/reports \
	    $(call run_layout,scripts/stage_power.tcl,$(LP_PNR_DIR)/logs/$${stage}_power.log) > /dev/null \
	    || { tail -n 20 $(LP_PNR_DIR)/logs/$${stage}_power.log; exit 1; }; \
	  echo "$$stage: $$(sed -n 3p $(LP_PNR_DIR)/reports/$${stage}_power.txt)"; \
	done

# outline, pins, macros and supply wiring are the base's
.PHONY: lp-compare-def lp-floorplan-check lp-equivalence
lp-compare-def:
	python3 scripts/compare_def.py $(FINAL_DEF) $(LP_DEF)

lp-floorplan-check: $(FINAL_CHECK_CONFIG)
	CHECK_DEF=$(LP_DEF) CHECK_CONFIG=$(FINAL_CHECK_CONFIG) $(OPENROAD_SCRIPT) scripts/check_floorplan.tcl

lp-equivalence:
	$(MAKE) --no-print-directory equivalence NETLIST=$(LP_NETLIST) EQUIV_DIR=$(LP_DIR)/equivalence \
	  SYNTH_DIR=$(LP_DIR)/synth \
	  SYNTH_FILES="$$(cd $(LP_SRC) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
	  | tr ' ' '\n' | sed 's|^|$(LP_SRC)/|' | tr '\n' ' ')"

# hand-off views
LP_VIEWS = $(MAKE) --no-print-directory PNR_DIR=$(LP_PNR_DIR) VIEWS_DIR=build/views/dpd_lp \
  VIEWS_COMMITTED=views/dpd_lp VIEWS_SIGNOFF=build/signoff/dpd_lp
.PHONY: lp-views lp-views-rebuilt lp-views-install lp-check-liberty
lp-views:
	$(LP_VIEWS) views
lp-views-rebuilt:
	$(LP_VIEWS) views-rebuilt
lp-views-install:
	$(LP_VIEWS) views-install
lp-check-liberty:
	$(LP_VIEWS) check-liberty

# the whole revision: sources, synthesis and the layout on the base's grid
LP_BUILD = lp-sources lp-design lp-synth lp-layout lp-views-rebuilt

# the tree is held below the final revision's mean insertion delay at SS, 357 ps in run clean14, at its
# latest register
LP_CLOCK_LATENCY_LIMIT = 357

LP_OWN_CHECKS = lp-same-rtl prove-lp prove-lp-bad lp-compare-def lp-floorplan-check lp-equivalence lp-root lp-root-bad \
  scan-shift:NETLIST=$(LP_NETLIST):SCAN_DIR=$(CHECKS_DIR)/lp_scan_shift \
  xprop:NETLIST=$(LP_NETLIST):RTL_DESIGN=$(LP_DESIGN):XPROP_DIR=$(CHECKS_DIR)/lp_xprop \
  vt-share:DEF=$(LP_DEF):VT_NAME=vt_share_lp \
  clock-report:CLOCK_DEF=$(LP_DEF):REPORTS_DIR=$(LP_PNR_DIR)/reports:CLOCK_LATENCY_LIMIT=$(LP_CLOCK_LATENCY_LIMIT) \
  worst-paths:PATHS_RUN=build/signoff/dpd_lp:PATHS_OUT=build/paths/worst_paths_lp.rst \
  power-estimate:POWER_RUN=build/signoff/dpd_lp:POWER_OUT=build/power/estimate_dpd_lp.rst:POWER_LIMITS=signoff/dpd_lp.limits.toml \
  drop-maps:DROP_RUN=build/signoff/dpd_lp:DROP_NAME=dpd_lp \
  power-breakdown:BREAKDOWN_RUN=build/signoff/dpd_lp:BREAKDOWN_NETLIST=$(LP_NETLIST):BREAKDOWN_LIMITS=signoff/dpd_lp.limits.toml:BREAKDOWN_OUT=build/breakdown/dpd_lp.rst \
  lp-spares lp-views lp-check-liberty

# power over the whole workload run in place of the sustained window, from a copy of a level's
# configuration without its window
WHOLE_LEVEL ?= dpd_final
WHOLE_CONFIG = build/whole/$(WHOLE_LEVEL).toml
.PHONY: power-whole
power-whole:
	@mkdir -p build/whole
	awk '/^\[power\]/ {skip = 1; next} /^\[/ {skip = 0} !skip' signoff/$(WHOLE_LEVEL).toml > $(WHOLE_CONFIG)
	@! grep -q 'workload_from_ns\|workload_to_ns' $(WHOLE_CONFIG) || { echo "the window is still in $(WHOLE_CONFIG)"; exit 1; }
	signoff run $(WHOLE_CONFIG) --only power --out build/signoff/$(WHOLE_LEVEL)_whole -j $(SIGNOFF_THREADS) \
	  > build/whole/$(WHOLE_LEVEL).log 2>&1; tail -n 3 build/whole/$(WHOLE_LEVEL).log
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); print("power_mw over the whole run:", r["figures"]["power_mw"])' \
	  build/signoff/$(WHOLE_LEVEL)_whole/report.json

# an attempt judged on the global routes before the detailed route, with pictures of its placement after the
# tree and of its congestion
LP_GLOBAL = $(LP_PNR_DIR)/results/8_global.odb
LP_PICTURES ?= $(LP_DIR)/pictures
.PHONY: lp-global lp-global-run lp-pictures
$(LP_GLOBAL): $(LP_PNR_DIR)/results/7_cts.odb flow/global_trial.tcl flow/backend.tcl
	REPORTS_DIR=$(LP_PNR_DIR)/reports RESULTS_DIR=$(LP_PNR_DIR)/results LOGS_DIR=$(LP_PNR_DIR)/logs $(LP_LAYOUT) lp-global-run

lp-global: lp-start
	$(LP_LAYOUT) cts
	$(MAKE) --no-print-directory $(LP_GLOBAL)

lp-global-run:
	@mkdir -p $(LOGS_DIR)
	$(call run_layout,flow/global_trial.tcl,$(LOGS_DIR)/8_global.log) > /dev/null \
	  || { tail -n 30 $(LOGS_DIR)/8_global.log; rm -f $(RESULTS_DIR)/8_global.odb; exit 1; }

lp-pictures:
	@test -f $(LP_GLOBAL) || { echo "no global route $(LP_GLOBAL): make lp-global first"; exit 1; }
	@mkdir -p $(LP_PICTURES)
	PICTURE_DEF=$(LP_PNR_DIR)/results/7_cts.def PICTURE_PNG=$(LP_PICTURES)/tree.png \
	  PICTURE_RESOLUTION=0.15 PICTURE_CELLS_ONLY=1 QT_QPA_PLATFORM=offscreen $(OPENROAD_SCRIPT) flow/picture.tcl > /dev/null
	python3 scripts/congestion_map.py $(LP_PNR_DIR)/reports/8_global.guide \
	  $(LP_PNR_DIR)/reports/8_global_congestion.rpt $(LP_PICTURES)/congestion.png

# standard-cell power at each corner on a signed-off layout, with its sign-off run's extraction and activity
CORNER_POWER_LEVEL ?= dpd_lp
CORNER_POWER_ODB ?= $(LP_PNR_DIR)/results/10_finish.odb
CORNER_POWER_OUT = build/power/corners_$(CORNER_POWER_LEVEL)
CORNER_POWER_EXTRACTION ?= build/signoff/$(CORNER_POWER_LEVEL)
.PHONY: power-corners
power-corners:
	@mkdir -p $(CORNER_POWER_OUT)
	@for corner in SS TT FF; do \
	  STAGE_ODB=$(CORNER_POWER_ODB) STAGE_CORNER=$$corner STAGE_SPEF=$(CORNER_POWER_EXTRACTION)/parasitics/$$corner.spef \
	    STAGE_ACTIVITY=build/signoff/$(CORNER_POWER_LEVEL)/activity/activity.tcl STAGE_ACTIVITY_PINS=all \
	    STAGE_OUT=$(CORNER_POWER_OUT)/$$corner.txt RESULTS_DIR=$(CORNER_POWER_OUT) REPORTS_DIR=$(CORNER_POWER_OUT) \
	    $(call run_layout,scripts/stage_power.tcl,$(CORNER_POWER_OUT)/$$corner.log) > /dev/null \
	    || { tail -n 20 $(CORNER_POWER_OUT)/$$corner.log; exit 1; }; \
	  echo "$(CORNER_POWER_LEVEL) $$corner: $$(sed -n 3p $(CORNER_POWER_OUT)/$$corner.txt)"; \
	done

# the base's spares, all unused
.PHONY: lp-spares
lp-spares:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/spare_usage.py $(LP_NETLIST) 0 | tee $(CHECKS_DIR)/lp_spares.txt
	grep -q ' of 480 in 40 kits' $(CHECKS_DIR)/lp_spares.txt

# the clk root buffer within 10 um of its port; the case holds the final revision's root, 35.3 um away
.PHONY: lp-root lp-root-bad
lp-root:
	python3 scripts/root_distance.py $(LP_DEF) clk 10

lp-root-bad:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/root_distance.py tests/cases/root_far.def clk 10 > $(CHECKS_DIR)/root_far.txt 2>&1; status=$$?; \
	  cat $(CHECKS_DIR)/root_far.txt; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL clk root clkbuf_0_clk .* 35.3 um from its pin' $(CHECKS_DIR)/root_far.txt; then \
	    echo "root far from its port rejected"; \
	  else \
	    echo "root far from its port not rejected (exit $$status)"; exit 1; \
	  fi
