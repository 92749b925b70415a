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
  SCRIPT_2_grid=flow/grid_parity.tcl PARITY_M5_WIDTH=0.216 PARITY_M5_PITCH=1.2 PARITY_M6_PITCH=2.7 \
  FROZEN_BASE_DEF=$(FROZEN_BASE_DEF) FENCE_SHIFT=$(PARITY_FENCE_SHIFT) ENGINE_GROWTH=0 REGION_DENSITY_MAX=0.75
# The chains are reordered by clock leaf after the tree (flow/restitch.tcl). The memories' clock gates drive
# 25 fF macro pins; at the size of one they came about 100 ps after the registers, and the tree's balancing
# then moved them up onto its trunks and made every register 45 ps later on average (attempt p2).
# The commit and read-back paths between the shadow and active coefficients cross the die from the east strip
# to lane 0. On the second global route one of them missed setup by 64.2 ps, beyond the base's floor, and the
# routed wires gave it +14.7 ps (run r2), so the floor is set below that estimate's error.
# Hold ends that the ECO's routes leave under 8 ps at FF, where sign-off read the derivative's worst end 1.5 ps
# under the flow's estimate (4.5 ps on a scan link between leaves 34 ps apart, run clean18c), get a hold buffer.
PARITY_LAYOUT_SETTINGS = $(LP_LAYOUT_SETTINGS) SCAN_RESTITCH=1 RESTITCH_LEAF_BAND=10.8 MEMORY_GATE_DRIVE=x3 ROUTE_SLACK_FLOOR=-70 \
  ECO_HOLD_FLOOR=8 ECO_HOLD_FLOOR_CELL=BUFx2_ASAP7_75t_R \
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

# hold buffers on scan links, fewer than in the low-power revision's routed layout
.PHONY: parity-scan-hold scan-hold-bad
parity-scan-hold:
	@mkdir -p $(CHECKS_DIR)
	@test -f $(LP_NETLIST) || { echo "no routed netlist $(LP_NETLIST) of the low-power revision"; exit 1; }
	python3 scripts/scan_hold.py $(LP_NETLIST) | tee $(CHECKS_DIR)/lp_scan_hold.txt
	@linked=$$(sed -n 's/^hold buffers [0-9]*, on scan links \([0-9]*\) .*/\1/p' $(CHECKS_DIR)/lp_scan_hold.txt); \
	  [ -n "$$linked" ] || { echo "no count in $(CHECKS_DIR)/lp_scan_hold.txt"; exit 1; }; \
	  python3 scripts/scan_hold.py $(PARITY_NETLIST) --max $$((linked - 1)) > $(CHECKS_DIR)/parity_scan_hold.txt 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/parity_scan_hold.txt; exit $$status

# two of the case's three hold buffers drive scan inputs, one through the other
scan-hold-bad:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/scan_hold.py tests/cases/scan_hold_bad.v --max 1 > $(CHECKS_DIR)/scan_hold_bad.txt 2>&1; status=$$?; \
	  cat $(CHECKS_DIR)/scan_hold_bad.txt; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL 2 hold buffers on scan links, over 1' $(CHECKS_DIR)/scan_hold_bad.txt; then \
	    echo "scan-link hold buffers over the bound rejected"; \
	  else \
	    echo "scan-link hold buffers over the bound not rejected (exit $$status)"; exit 1; \
	  fi

# the parity tests in the simulator, as the testbench runs, from the derivative's tree
# The design starts from random two-state values: unloaded tables hold some values, which UPDATE writes back
# with good parity, where four-state contents stay unknown and so does their parity.
PARITY_TESTS = registers capture table lane abort midround last_read disabled resets
.PHONY: parity-tests
parity-tests:
	@test -d $(PARITY_DIR)/src/rtl || { echo "no derivative sources in $(PARITY_DIR)/src: make parity-sources first"; exit 1; }
	$(MAKE) --no-print-directory -C $(PARITY_DIR)/src -I $(CURDIR) -f $(CURDIR)/tools/tools.mk \
	  BENCH_DIR=$(abspath $(PARITY_DIR))/parity_tests BENCH_TOP=dpd_parity_tb BENCH_TESTS='$(PARITY_TESTS)' \
	  BENCH_SOURCES="$$(cd $(PARITY_DIR)/src && python3 -c 'import json; d = json.load(open("design.json")); \
	    print(" ".join(d["files"] + [name for name in d["bench"]["files"] if name.startswith("tb/macros/")]))') \
	    tb/dpd_parity_tb.sv" bench-random

# outline, pins and M7 supply wiring are the base's; the macros are the derivative's own
.PHONY: parity-compare-def parity-compare-def-bad parity-equivalence
parity-compare-def:
	python3 scripts/compare_def.py --new-macros $(FINAL_DEF) $(PARITY_DEF)

# a copy with dac_code[0] one site east must be refused
parity-compare-def-bad:
	@mkdir -p $(CHECKS_DIR)
	@sed 's/^\(.*+ FIXED ( \)11984 150\( ) N ;\)/\112092 150\2/' $(PARITY_DEF) > $(CHECKS_DIR)/parity_pin_moved.def
	@[ "$$(grep -c '( 12092 150 ) N ;' $(CHECKS_DIR)/parity_pin_moved.def)" -eq 1 ] || { echo "dac_code[0] not found to move"; exit 1; }
	@python3 scripts/compare_def.py --new-macros $(FINAL_DEF) $(CHECKS_DIR)/parity_pin_moved.def \
	  > $(CHECKS_DIR)/parity_compare_bad.txt 2>&1; status=$$?; \
	  grep '^DIFF' $(CHECKS_DIR)/parity_compare_bad.txt; \
	  if [ $$status -eq 1 ] && grep -q '^DIFF pin dac_code\[0\] placement' $(CHECKS_DIR)/parity_compare_bad.txt; then \
	    echo "moved pin rejected"; \
	  else \
	    echo "moved pin not rejected (exit $$status)"; exit 1; \
	  fi

parity-equivalence:
	$(MAKE) --no-print-directory equivalence NETLIST=$(PARITY_NETLIST) EQUIV_DIR=$(PARITY_DIR)/equivalence \
	  SYNTH_DIR=$(PARITY_DIR)/synth SYNTH_MACROS='$(PARITY_MACROS)' \
	  SYNTH_FILES="$$(cd $(PARITY_DIR)/src && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
	  | tr ' ' '\n' | sed 's|^|$(PARITY_DIR)/src/|' | tr '\n' ' ')"

# hand-off views
PARITY_VIEWS = $(MAKE) --no-print-directory PNR_DIR=$(PARITY_PNR_DIR) VIEWS_DIR=build/views/dpd_parity \
  VIEWS_COMMITTED=views/dpd_parity VIEWS_SIGNOFF=build/signoff/dpd_parity MACRO_NAMES='$(PARITY_MACROS)' \
  SDC_FILE=$(PARITY_SDC) SHIFT_SDC_FILE=$(PARITY_SHIFT_SDC)
.PHONY: parity-views parity-views-rebuilt parity-views-install parity-check-liberty
parity-views:
	$(PARITY_VIEWS) views
parity-views-rebuilt:
	$(PARITY_VIEWS) views-rebuilt
parity-views-install:
	$(PARITY_VIEWS) views-install
parity-check-liberty:
	$(PARITY_VIEWS) check-liberty

# the base's spares, all unused, and the clk root beside its port
.PHONY: parity-spares parity-root
parity-spares:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/spare_usage.py $(PARITY_NETLIST) 0 | tee $(CHECKS_DIR)/parity_spares.txt
	grep -q ' of 480 in 40 kits' $(CHECKS_DIR)/parity_spares.txt

parity-root:
	python3 scripts/root_distance.py $(PARITY_DEF) clk 10

# the whole derivative: sources, synthesis and the layout on the base's outline
PARITY_BUILD = parity-sources parity-design parity-synth parity-layout parity-views-rebuilt

# the tree is held to the low-power revision's mean insertion delay at SS, 331 ps in run clean15, plus 5%
PARITY_CLOCK_LATENCY_LIMIT = 348

# the checks that read the layout take the derivative's macros
PARITY_WITH_MACROS = $(MAKE) --no-print-directory MACRO_NAMES='$(PARITY_MACROS)' SDC_FILE=$(PARITY_SDC) \
  SHIFT_SDC_FILE=$(PARITY_SHIFT_SDC)
.PHONY: parity-scan-shift parity-xprop parity-vt-share parity-clock-report
parity-scan-shift:
	$(PARITY_WITH_MACROS) scan-shift NETLIST=$(PARITY_NETLIST) SCAN_DIR=$(CHECKS_DIR)/parity_scan_shift
parity-xprop:
	$(PARITY_WITH_MACROS) xprop NETLIST=$(PARITY_NETLIST) RTL_DESIGN=$(PARITY_DESIGN) XPROP_DIR=$(CHECKS_DIR)/parity_xprop
parity-vt-share:
	$(PARITY_WITH_MACROS) vt-share DEF=$(PARITY_DEF) VT_NAME=vt_share_parity
parity-clock-report:
	$(PARITY_WITH_MACROS) clock-report CLOCK_DEF=$(PARITY_DEF) REPORTS_DIR=$(PARITY_PNR_DIR)/reports \
	  CLOCK_LATENCY_LIMIT=$(PARITY_CLOCK_LATENCY_LIMIT)

PARITY_OWN_CHECKS = parity-same-rtl parity-tests prove-parity prove-parity-bad prove-parity-gate prove-parity-gate-bad \
  parity-compare-def parity-compare-def-bad \
  parity-floorplan-check parity-equivalence parity-root parity-spares parity-scan-hold scan-hold-bad macro-pins macro-pins-bad \
  parity-scan-shift parity-xprop parity-vt-share parity-clock-report \
  worst-paths:PATHS_RUN=build/signoff/dpd_parity:PATHS_OUT=build/paths/worst_paths_parity.rst \
  parity-power power-estimate:POWER_RUN=build/signoff/dpd_parity_power:POWER_OUT=build/power/estimate_dpd_parity.rst:POWER_LIMITS=$(PARITY_DIR)/power_standin/dpd_parity.limits.toml \
  drop-maps:DROP_RUN=build/signoff/dpd_parity_power:DROP_NAME=dpd_parity \
  power-breakdown:BREAKDOWN_RUN=build/signoff/dpd_parity_power:BREAKDOWN_NETLIST=$(PARITY_NETLIST):BREAKDOWN_LIMITS=$(PARITY_DIR)/power_standin/dpd_parity.limits.toml:BREAKDOWN_OUT=build/breakdown/dpd_parity.rst \
  parity-views parity-check-liberty

# Sign-off's power and drop refuse a macro estimate for a macro that the layout does not hold, and the
# derivative's locked limits keep the base's capture macro among them. Until the command takes them, power and
# drop are run from a copy of the configuration whose limits leave that one estimate out, and every other
# limit and setting is the derivative's own. The bench runs beside them for the window's figures, which the
# power breakdown reads.
PARITY_POWER_DIR = $(PARITY_DIR)/power_standin
PARITY_POWER_RUN = build/signoff/dpd_parity_power
.PHONY: parity-power
parity-power:
	@mkdir -p $(PARITY_POWER_DIR)
	grep -v '^fakeram7_256x32 = ' signoff/dpd_parity.limits.toml > $(PARITY_POWER_DIR)/dpd_parity.limits.toml
	@[ $$(diff signoff/dpd_parity.limits.toml $(PARITY_POWER_DIR)/dpd_parity.limits.toml | grep -c '^<') -eq 1 ] \
	  || { echo "the limits copy differs in other lines than the base's capture macro estimate"; exit 1; }
	sed 's|"signoff/dpd_parity.limits.toml"|"$(PARITY_POWER_DIR)/dpd_parity.limits.toml"|' signoff/dpd_parity.toml \
	  > $(PARITY_POWER_DIR)/dpd_parity.toml
	@grep -q '$(PARITY_POWER_DIR)/dpd_parity.limits.toml' $(PARITY_POWER_DIR)/dpd_parity.toml \
	  || { echo "the configuration copy does not include the limits copy"; exit 1; }
	signoff run $(PARITY_POWER_DIR)/dpd_parity.toml --only bench,power,ir --out $(PARITY_POWER_RUN) -j $(SIGNOFF_THREADS) \
	  > $(PARITY_POWER_DIR)/signoff.log 2>&1; status=$$?; tail -n 6 $(PARITY_POWER_DIR)/signoff.log; \
	  [ $$status -eq 0 ] && grep -q '^PASS  power' $(PARITY_POWER_DIR)/signoff.log && grep -q '^PASS  ir' $(PARITY_POWER_DIR)/signoff.log
	python3 -c 'import json, sys; f = json.load(open(sys.argv[1]))["figures"]; \
	  print("power_mw", f["power_mw"], "ir_drop_pct", f["ir_drop_pct"]); sys.exit(f["ir_drop_pct"] > 1.5)' \
	  $(PARITY_POWER_RUN)/report.json

# an attempt judged on the global routes before the detailed route, with pictures of its placement after the
# tree and of its congestion
PARITY_GLOBAL = $(PARITY_PNR_DIR)/results/8_global.odb
PARITY_PICTURES ?= $(PARITY_DIR)/pictures
.PHONY: parity-global parity-pictures
$(PARITY_GLOBAL): $(PARITY_PNR_DIR)/results/7_cts.odb flow/global_trial.tcl flow/backend.tcl
	REPORTS_DIR=$(PARITY_PNR_DIR)/reports RESULTS_DIR=$(PARITY_PNR_DIR)/results LOGS_DIR=$(PARITY_PNR_DIR)/logs \
	  $(PARITY_LAYOUT) lp-global-run

parity-global: parity-start
	$(PARITY_LAYOUT) cts
	$(MAKE) --no-print-directory $(PARITY_GLOBAL)

parity-pictures:
	@test -f $(PARITY_GLOBAL) || { echo "no global route $(PARITY_GLOBAL): make parity-global first"; exit 1; }
	@mkdir -p $(PARITY_PICTURES)
	PICTURE_DEF=$(PARITY_PNR_DIR)/results/7_cts.def PICTURE_PNG=$(PARITY_PICTURES)/tree.png MACRO_NAMES='$(PARITY_MACROS)' \
	  PICTURE_RESOLUTION=0.2 PICTURE_CELLS_ONLY=1 QT_QPA_PLATFORM=offscreen $(OPENROAD_SCRIPT) flow/picture.tcl > /dev/null
	python3 scripts/congestion_map.py $(PARITY_PNR_DIR)/reports/8_global.guide \
	  $(PARITY_PNR_DIR)/reports/8_global_congestion.rpt $(PARITY_PICTURES)/congestion.png

# table-read paths at SS, the derivative's beside the low-power revision's, on sign-off's extraction
.PHONY: table-paths
table-paths:
	@mkdir -p build/paths
	TABLE_DEF=$(LP_DEF) TABLE_SPEF=build/signoff/dpd_lp/parasitics/SS.spef SDC_FILE=constraints/dpd_func.sdc \
	  TABLE_OUT=build/paths/table_lp.tsv $(OPENROAD_SCRIPT) scripts/table_paths.tcl > build/paths/table_lp.log 2>&1 \
	  || { tail -n 20 build/paths/table_lp.log; exit 1; }
	TABLE_DEF=$(PARITY_DEF) TABLE_SPEF=build/signoff/dpd_parity/parasitics/SS.spef SDC_FILE=$(PARITY_SDC) \
	  MACRO_NAMES='$(PARITY_MACROS)' TABLE_OUT=build/paths/table_parity.tsv $(OPENROAD_SCRIPT) scripts/table_paths.tcl \
	  > build/paths/table_parity.log 2>&1 || { tail -n 20 build/paths/table_parity.log; exit 1; }
	@grep -q '^# end: 4 read ports' build/paths/table_lp.tsv && grep -q '^# end: 8 read ports' build/paths/table_parity.tsv \
	  || { echo "a read port has no timed path"; exit 1; }
	cat build/paths/table_lp.tsv build/paths/table_parity.tsv

# standard-cell power at SS, TT and FF with the stand-in run's activity on sign-off's extraction
.PHONY: parity-power-corners
parity-power-corners:
	$(PARITY_WITH_MACROS) power-corners CORNER_POWER_LEVEL=dpd_parity_power \
	  CORNER_POWER_ODB=$(PARITY_PNR_DIR)/results/10_finish.odb CORNER_POWER_EXTRACTION=build/signoff/dpd_parity
