# block power with the specification's SRAM estimates, beside sign-off's figure
POWER_RUN ?= build/signoff/dpd
POWER_OUT ?= build/power/estimate_dpd.rst
POWER_BAD_DIR = build/power/bad

.PHONY: power-estimate power-estimate-bad

POWER_LIMITS ?= signoff/dpd.limits.toml
power-estimate:
	@rm -f $(POWER_OUT)
	python3 scripts/power_estimate.py $(POWER_RUN) $(POWER_LIMITS) $(POWER_OUT)
	@cat $(POWER_OUT)

# one cell whose total is not the sum of its parts must be rejected
power-estimate-bad:
	@rm -rf $(POWER_BAD_DIR); mkdir -p $(POWER_BAD_DIR)
	@python3 scripts/power_estimate.py tests/cases/power_estimate_bad signoff/dpd.limits.toml \
	  $(POWER_BAD_DIR)/estimate.rst > $(POWER_BAD_DIR)/run.txt 2>&1; status=$$?; \
	  cat $(POWER_BAD_DIR)/run.txt; \
	  if [ $$status -eq 1 ] && [ ! -e $(POWER_BAD_DIR)/estimate.rst ] \
	    && grep -q '^power_estimate: .*/instances.tsv:4: total is not the sum of its parts' $(POWER_BAD_DIR)/run.txt; then \
	    echo "damaged power table rejected"; \
	  else \
	    echo "damaged power table not rejected (exit $$status)"; exit 1; \
	  fi

# drop maps of both rails, with the worst places, from the sign-off run's drop files
DROP_RUN ?= build/signoff/dpd
DROP_NAME ?= dpd
SUPPLY_V = 0.7

.PHONY: drop-maps
drop-maps:
	@mkdir -p build/power
	python3 scripts/drop_map.py $(DROP_RUN)/ir/VDD.voltage.csv $(SUPPLY_V) $(SUPPLY_V) build/power/drop_$(DROP_NAME)_VDD.png
	python3 scripts/drop_map.py $(DROP_RUN)/ir/VSS.voltage.csv 0 $(SUPPLY_V) build/power/drop_$(DROP_NAME)_VSS.png
