# planted faults in the register bank, which the mutant draw leaves out
REGS_FAULTS_DIR ?= build/regs_faults
REGS_FAULTS_TESTS ?= registers freeze resets ends fullrate
REGS_FAULTS_JOBS ?= 2
REGS_FAULTS_BAR ?= 70
REGS_FAULTS_FLAGS ?= --first
REGS_FAULTS = python3 scripts/regs_faults.py --simulator '$(call bench_run,{files},{top},{cache},{plusargs})' \
  --tests '$(REGS_FAULTS_TESTS)' --plusargs '+period_ns=$(BENCH_PERIOD)' --cells '$(BENCH_CELLS)' \
  --faults tests/cases/regs_faults --jobs $(REGS_FAULTS_JOBS) --bar $(REGS_FAULTS_BAR) $(REGS_FAULTS_FLAGS)

.PHONY: regs-faults regs-faults-bad
regs-faults regs-faults-bad: SIM_THREADS = 1

regs-faults:
	@$(REGS_FAULTS) --out $(REGS_FAULTS_DIR)

# the same faults against a testbench without its register checks must stay under the bar
regs-faults-bad:
	@mkdir -p $(REGS_FAULTS_DIR)
	@$(REGS_FAULTS) --out $(REGS_FAULTS_DIR)/bad --bench-patch tests/cases/regs_faults_bad_tb.patch \
	  > $(REGS_FAULTS_DIR)/bad.txt 2>&1; status=$$?; \
	  cat $(REGS_FAULTS_DIR)/bad.txt; \
	  if [ $$status -eq 1 ] && grep -q '^regs faults FAIL: ' $(REGS_FAULTS_DIR)/bad.txt; then \
	    echo "weakened bench rejected"; \
	  else \
	    echo "weakened bench not rejected (exit $$status)"; exit 1; \
	  fi

# the flattened register bank that keeps dpd_regs out of the mutant draw, in a small case: an out-of-range
# part-select that the flattening writes, which Verilator evaluates wrongly
.PHONY: verilator-case
verilator-case:
	@tests/cases/verilator_select/run.sh build/verilator_select
