$(if $(value stage_rule),,$(error flow/backend.mk needs the stage rule of the Makefile: include it after that))
include tools/backend.mk

# clock tree
export CLOCK_WIRE_LAYERS = M5 M6
export CLOCK_TRUNK_LAYERS = M5-M6
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUFFERS = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 20
CTS_MAX_SLEW = 45
# The bound covers a reserve for legalizing and routing as well as the tree's own skew. At 25 ps the reserve
# took all of it, and the tree came out 25 ps later with the same skew; the branches are evened out after it.
CTS_MAX_SKEW = 60

# evening out the branches
export CLOCK_PAD_CELLS = BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
export CLOCK_BRANCH_TOLERANCE = 3
export CLOCK_BRANCH_ROUNDS = 6
export CLOCK_BRANCH_SAMPLES = 8
export CLOCK_LATE_ROUNDS = 8
# A branch's miss at the fast corner, relative to the corner's insertion delay, counts half as much as at the
# slow one. Long trunks to the east strip are mostly wire, which does not scale between the corners, so
# pads that even out one corner leave the other apart.
export CLOCK_FAST_WEIGHT = 0.5
export CLOCK_TRIM_THRESHOLDS = SL L R

# repair
# Hold repair before the detailed route pads only the ends that miss this margin. At 0 ps the tree took 1,300
# hold buffers instead of 1,700, but the ECO then mended 112 ends instead of 33, and the routed skew at SS
# came out at 44 ps instead of 31. The block keeps hold margin at FF after the ECO, since flat timing at a
# top reads hold inside a block a few picoseconds worse than the block alone; raising this margin from 5 to
# 10 ps cost about 400 more hold buffers, 0.3% of the cell area, and 6 ps of setup at SS.
export HOLD_SLACK_MARGIN = 10
export HOLD_BUFFER_PERCENT = 20
export SHIFT_SDC_FILE = constraints/dpd_shift.sdc

# routing
export ROUTE_LAYER_ADJUSTMENTS = M2-M7 0.2 M6 0 M2 0.05 M4 0.05
export ROUTE_SLACK_FLOOR = -44
export ROUTE_END_ITERATION = 64

# eco: endpoints under these slacks, and every electrical violation, are mended
# At 8 ps the router's hold at the capture macros' data pins read 2.6 ps better than sign-off's (run g2), which
# left 5.7 ps at FF against the block's floor of 5 ps.
export ECO_SETUP_MARGIN ?= 0
export ECO_HOLD_MARGIN ?= 10

# fill and outputs
export FILL_CELLS = $(foreach tag,L R SL,FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
export FINAL_DEF = $(PNR_DIR)/final.def
export FINAL_NETLIST = $(PNR_DIR)/final.v
FINAL_GDS = $(PNR_DIR)/final.gds
GDS_ALLOW_EMPTY = fake.*
PYTHON_EXE ?= python3

BACKEND_STAGES = 7_cts 8_route 9_eco 10_finish
SCRIPT_7_cts = flow/cts.tcl
SCRIPT_8_route = flow/route.tcl
SCRIPT_9_eco = flow/eco.tcl
SCRIPT_10_finish = flow/finish.tcl
INPUT_7_cts = $(RESULTS_DIR)/6_detail.odb $(SDC_FILE) $(SHIFT_SDC_FILE) flow/backend.tcl flow/backend.mk
INPUT_8_route = $(RESULTS_DIR)/7_cts.odb flow/backend.tcl flow/backend.mk
INPUT_9_eco = $(RESULTS_DIR)/8_route.odb flow/backend.tcl flow/backend.mk
INPUT_10_finish = $(RESULTS_DIR)/9_eco.odb flow/backend.tcl flow/backend.mk
$(foreach stage,$(BACKEND_STAGES),$(eval $(call stage_rule,$(stage))))

.PHONY: cts route eco finish gds clock-report clock-report-bad
cts: $(RESULTS_DIR)/7_cts.odb
route: $(RESULTS_DIR)/8_route.odb
eco: $(RESULTS_DIR)/9_eco.odb
finish: $(RESULTS_DIR)/10_finish.odb
gds: $(FINAL_GDS)

$(FINAL_DEF) $(FINAL_NETLIST): $(RESULTS_DIR)/10_finish.odb ;

$(FINAL_GDS): $(FINAL_DEF) flow/merge_gds.py flow/config.mk
	MERGE_DEF=$(FINAL_DEF) MERGE_GDS=$@ GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	  $(PYTHON_EXE) flow/merge_gds.py > $(LOGS_DIR)/11_gds.log 2>&1 \
	  || { tail -n 20 $(LOGS_DIR)/11_gds.log; rm -f $@; exit 1; }

# feed points of the static drop analysis, where the top's M8 straps cross the block's M7 straps
POWER_SOURCES = $(PNR_DIR)/dpd.sources.toml
.PHONY: power-sources
power-sources: $(POWER_SOURCES)
$(POWER_SOURCES): $(FINAL_DEF) scripts/power_sources.py flow/config.mk
	python3 scripts/power_sources.py $(FINAL_DEF) flow/config.mk $@

# clock skew, insertion delay and port registers at each corner, one session a corner
# Skew is held to the port window of 5% of the period, and clock slew to 60 ps at TT.
CLOCK_CORNERS ?= SS TT FF
export CLOCK_SKEW_LIMIT = 44
# Insertion delay at SS is the top's to budget, so it is held to a bound. On the 2:1 die the trunk runs about
# 200 um from the west pin to the east strip, and the tree came out at 386 to 415 ps (run clean4). A root
# buffer moved beside the pin gave 393 ps, but the DAC port registers then clocked 54 ps late.
export CLOCK_LATENCY_LIMIT = 420
export CLOCK_SLEW_LIMIT = 60
CLOCK_DEF ?= $(FINAL_DEF)
define clock_report
status=0; \
for corner in $(CLOCK_CORNERS); do \
  CLOCK_DEF=$(1) CLOCK_CORNER=$$corner openroad -threads $(TOOL_THREADS) -no_init -no_splash -exit scripts/clock_report.tcl \
    > $(REPORTS_DIR)/clock_$(2)_$$corner.txt 2>&1 || status=1; \
  grep -E '^(ok|FAIL|clock report|     )' $(REPORTS_DIR)/clock_$(2)_$$corner.txt; \
done
endef

clock-report: $(CLOCK_DEF)
	@mkdir -p $(REPORTS_DIR)
	@$(call clock_report,$(CLOCK_DEF),final); exit $$status

# the check must reject a layout whose clocks have no tree
clock-report-bad: $(RESULTS_DIR)/6_detail.def
	@mkdir -p $(REPORTS_DIR)
	@$(call clock_report,$<,bad); \
	  if [ $$status -eq 1 ]; then echo "layout without a tree rejected"; else echo "layout without a tree not rejected"; exit 1; fi
