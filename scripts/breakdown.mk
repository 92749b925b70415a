# power of one signed-off level by unit, kind of cell, threshold voltage and clock gate
BREAKDOWN_RUN ?= build/signoff/dpd_final
BREAKDOWN_NETLIST ?= build/final/pnr/final.v
BREAKDOWN_LIMITS ?= signoff/dpd.limits.toml
BREAKDOWN_OUT ?= build/breakdown/dpd_final.rst
BREAKDOWN_BAD_DIR = build/breakdown/bad

.PHONY: power-breakdown power-breakdown-bad

power-breakdown:
	@rm -f $(BREAKDOWN_OUT)
	python3 scripts/power_breakdown.py $(BREAKDOWN_RUN) $(BREAKDOWN_NETLIST) $(BREAKDOWN_LIMITS) $(BREAKDOWN_OUT)

# a flop that the activity file does not hold must be rejected, and nothing written
power-breakdown-bad:
	@rm -rf $(BREAKDOWN_BAD_DIR); mkdir -p $(BREAKDOWN_BAD_DIR)
	@python3 scripts/power_breakdown.py tests/cases/power_breakdown_bad tests/cases/power_breakdown_bad/final.v \
	  $(BREAKDOWN_LIMITS) $(BREAKDOWN_BAD_DIR)/breakdown.rst > $(BREAKDOWN_BAD_DIR)/run.txt 2>&1; status=$$?; \
	  cat $(BREAKDOWN_BAD_DIR)/run.txt; \
	  if [ $$status -eq 1 ] && [ ! -e $(BREAKDOWN_BAD_DIR)/breakdown.rst ] \
	    && grep -q '^power_breakdown: .*/activity.tcl: flop u_seq.state\[0\]\$$_DFF_P_ has no activity for CLK$$' \
	      $(BREAKDOWN_BAD_DIR)/run.txt; then \
	    echo "flop without activity rejected"; \
	  else \
	    echo "flop without activity not rejected (exit $$status)"; exit 1; \
	  fi
