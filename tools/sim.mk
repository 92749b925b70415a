SIM_THREADS ?= $(TOOL_THREADS)
SIM_TIMEOUT ?= 1800

# one run of the simulator, four-state, cells without their specify blocks: $(1) file list, $(2) top,
# $(3) plusargs, $(4) log
define simulate
timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(1) --top $(2) --seed 1 --threads $(SIM_THREADS) -nospecify $(3) > $(4) 2>&1
endef

# one bench run for a script that fills in the fields, on its own file list and cache: $(1) file list,
# $(2) top, $(3) cache folder, $(4) plusargs
define bench_run
$(POPPY) sim -f $(1) --top $(2) --seed $(BENCH_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(3) $(4)
endef

# testbench runs, four-state, each must end with BENCH PASS:
#   make bench                  every run of design.json
#   make bench-resets           one run
#   make bench-random           every run, the design starting from random register values
BENCH_DIR ?= build/bench
BENCH_SEED ?= 1
BENCH_PERIOD ?= 0.8888
BENCH_TESTS ?= workload gaps fullrate freeze registers resets fullscale ends vectors
BENCH_SOURCES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH_CELLS ?= tb/cells/ICGx1_ASAP7_75t_R.sv
BENCH_TOP ?= dpd_tb
BENCH_RUN = timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --seed $(BENCH_SEED) \
  --threads $(SIM_THREADS) --cache $(BENCH_DIR)/cache

.PHONY: bench bench-random
bench: $(addprefix bench-,$(BENCH_TESTS))
bench-random: $(addprefix bench-random-,$(BENCH_TESTS))

$(BENCH_DIR)/files.f: design.json
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_SOURCES) $(BENCH_CELLS) > $@

bench-random-%: $(BENCH_DIR)/files.f
	@$(BENCH_RUN) --two-state=random:$(BENCH_SEED) --two-state-module dpd_top +test=$* +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/random-$*.log 2>&1; tail -n 1 $(BENCH_DIR)/random-$*.log | grep -qx 'BENCH PASS' \
	  || { tail -n 20 $(BENCH_DIR)/random-$*.log; exit 1; }
	@echo "random start, $*: BENCH PASS"

bench-%: $(BENCH_DIR)/files.f
	@$(BENCH_RUN) +test=$* +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$*.log 2>&1; \
	  tail -n 1 $(BENCH_DIR)/$*.log | grep -qx 'BENCH PASS' || { tail -n 20 $(BENCH_DIR)/$*.log; exit 1; }
	@echo "$*: BENCH PASS"
