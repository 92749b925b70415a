# metal revision: the base's routed layout with its spare cells rewired, in the lower metal layers only
METAL1_DIR ?= build/metal1
METAL1_PNR_DIR ?= $(METAL1_DIR)/pnr
METAL1_RESULTS = $(METAL1_PNR_DIR)/results
METAL1_REPORTS = $(METAL1_PNR_DIR)/reports
METAL1_LOGS = $(METAL1_PNR_DIR)/logs
METAL1_SPEF = $(PNR_DIR)/./results/9_eco.spef
METAL1_QUERY = $(METAL1_PNR_DIR)/metal1_query.tcl
METAL1_DEF = $(METAL1_PNR_DIR)/final.def
METAL1_NETLIST = $(METAL1_PNR_DIR)/final.v
METAL1_GDS = $(METAL1_PNR_DIR)/final.gds

# The change's nets are local, so the global route is held to M2 to M4. The router may still climb a layer
# where M3 is full, and took M5 for two nets, so the masks from V5 up stay the base's.
export METAL1_TOP_LAYER = M4

.PHONY: metal1-query metal1-layout metal1-gds

# The base's files are read as they stand, through the '/./' in their paths, which no stage rule matches, so
# that the metal revision never starts a base layout run.
METAL1_BASE = $(PNR_DIR)/.
metal1-query: $(METAL1_QUERY)
$(METAL1_QUERY): $(METAL1_BASE)/final.v scripts/metal1_query.py
	@mkdir -p $(@D)
	python3 scripts/metal1_query.py $< $(PLATFORM_DIR)/lib/NLDM $@

$(METAL1_RESULTS)/11_metal1.odb: $(METAL1_BASE)/results/10_finish.odb $(METAL1_QUERY) flow/metal1.tcl flow/backend.tcl \
  flow/load.tcl flow/backend.mk flow/metal1.mk
	@mkdir -p $(METAL1_RESULTS) $(METAL1_REPORTS) $(METAL1_LOGS)
	RESULTS_DIR=$(METAL1_RESULTS) REPORTS_DIR=$(METAL1_REPORTS) METAL1_START=$< \
	  METAL1_SPEF=$(METAL1_SPEF) METAL1_QUERY=$(METAL1_QUERY) FINAL_DEF=$(METAL1_DEF) FINAL_NETLIST=$(METAL1_NETLIST) \
	  $(call run_layout,flow/metal1.tcl,$(METAL1_LOGS)/11_metal1.log) > /dev/null \
	  || { tail -n 30 $(METAL1_LOGS)/11_metal1.log; rm -f $@; exit 1; }
	@grep '^metal1:' $(METAL1_LOGS)/11_metal1.log

$(METAL1_DEF) $(METAL1_NETLIST): $(METAL1_RESULTS)/11_metal1.odb ;

metal1-gds: $(METAL1_GDS)
$(METAL1_GDS): $(METAL1_DEF) flow/merge_gds.py flow/config.mk
	MERGE_DEF=$(METAL1_DEF) MERGE_GDS=$@ GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	  $(PYTHON_EXE) flow/merge_gds.py > $(METAL1_LOGS)/12_gds.log 2>&1 \
	  || { tail -n 20 $(METAL1_LOGS)/12_gds.log; rm -f $@; exit 1; }

# the views' own calls run with this layout as PNR_DIR, where the base's rule already makes this file
ifneq ($(PNR_DIR),$(METAL1_PNR_DIR))
$(METAL1_PNR_DIR)/dpd.sources.toml: $(METAL1_DEF) scripts/power_sources.py flow/config.mk
	python3 scripts/power_sources.py $(METAL1_DEF) flow/config.mk $@
endif

metal1-layout: $(METAL1_RESULTS)/11_metal1.odb $(METAL1_GDS) $(METAL1_PNR_DIR)/dpd.sources.toml

# pins, macros, supply wiring and every cell's place and orientation are the base's
.PHONY: metal1-compare-def metal1-compare-def-bad
metal1-compare-def:
	python3 scripts/compare_def.py --cells $(METAL1_BASE)/final.def $(METAL1_DEF)

# the comparison must name a standard cell moved by one site
METAL1_BAD_CELL = u_seq.commit$$_SDFF_PP0_
metal1-compare-def-bad:
	@mkdir -p $(METAL1_DIR)/bad
	@python3 tests/break_def.py $(METAL1_DEF) $(METAL1_DIR)/bad/cell_moved.def --pin $(BAD_DEF_PIN) \
	  --component '$(METAL1_BAD_CELL)' --component-dx $(CORE_STEP_X) > /dev/null
	@python3 scripts/compare_def.py --cells $(METAL1_BASE)/final.def $(METAL1_DIR)/bad/cell_moved.def > $(METAL1_DIR)/bad/compare.txt; \
	  status=$$?; cat $(METAL1_DIR)/bad/compare.txt; \
	  if [ $$status -eq 1 ] && grep -qF 'DIFF cell $(METAL1_BAD_CELL) location' $(METAL1_DIR)/bad/compare.txt \
	    && [ $$(grep -c '^DIFF' $(METAL1_DIR)/bad/compare.txt) -eq 1 ]; then \
	    echo "moved cell found"; \
	  else \
	    echo "moved cell not found (exit $$status)"; exit 1; \
	  fi

# spare cells that the change takes, counted from the netlist: seven of one kit, an INV function for the
# COMMIT complement, for the three CAUSE registers an AO22 and two NAND2 functions with an INV each, and a
# NAND2 function for the ID bit (flow/metal1.tcl)
METAL1_SPARES_USED = 7
.PHONY: metal1-spares metal1-spares-bad
metal1-spares:
	python3 scripts/spare_usage.py $(METAL1_NETLIST) $(METAL1_SPARES_USED)

# the count must reject the base's netlist, whose kits are all tied
metal1-spares-bad:
	@python3 scripts/spare_usage.py $(METAL1_BASE)/final.v $(METAL1_SPARES_USED) > $(METAL1_DIR)/spares_bad.txt; \
	  status=$$?; tail -n 1 $(METAL1_DIR)/spares_bad.txt; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL 0 spare cells used' $(METAL1_DIR)/spares_bad.txt; then \
	    echo "unchanged netlist rejected"; \
	  else \
	    echo "unchanged netlist not rejected (exit $$status)"; exit 1; \
	  fi

# timing at the change's endpoints, before and after
.PHONY: metal1-timing
metal1-timing: $(METAL1_RESULTS)/11_metal1.odb
	@paste -d '|' $(METAL1_REPORTS)/metal1_before.txt $(METAL1_REPORTS)/metal1_after.txt | sed 's/|/   ->   /'

# the project's equivalence run, netlist of the ECO against the patched RTL
# The hints are the patched RTL's synthesis stages: with the base's, the checker paired no registers and
# gave no verdict.
.PHONY: metal1-equivalence
metal1-equivalence:
	$(MAKE) --no-print-directory equivalence NETLIST=$(METAL1_NETLIST) EQUIV_DIR=$(METAL1_DIR)/equivalence \
	  SYNTH_DIR=$(METAL1_DIR)/synth \
	  SYNTH_FILES="$$(cd $(METAL1_DIR)/src && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
	  | tr ' ' '\n' | sed 's|^|$(METAL1_DIR)/src/|' | tr '\n' ' ')"

# hand-off views of the metal revision
METAL1_VIEWS = $(MAKE) --no-print-directory PNR_DIR=$(METAL1_PNR_DIR) VIEWS_DIR=build/views/dpd_metal1 \
  VIEWS_COMMITTED=views/dpd_metal1 VIEWS_SIGNOFF=build/signoff/dpd_metal1 \
  VIEWS_ODB=$(METAL1_PNR_DIR)/./results/11_metal1.odb
.PHONY: metal1-views metal1-views-rebuilt metal1-views-install metal1-check-liberty
metal1-views:
	$(METAL1_VIEWS) views
metal1-views-rebuilt:
	$(METAL1_VIEWS) views-rebuilt
metal1-views-install:
	$(METAL1_VIEWS) views-install
metal1-check-liberty:
	$(METAL1_VIEWS) check-liberty

# the project's own checks on the metal revision
METAL1_OWN_CHECKS = metal1-compare-def metal1-compare-def-bad metal1-spares metal1-spares-bad metal1-equivalence \
  scan-shift:NETLIST=$(METAL1_NETLIST):SCAN_DIR=$(CHECKS_DIR)/metal1_scan_shift \
  xprop:NETLIST=$(METAL1_NETLIST):RTL_DESIGN=$(METAL1_DIR)/src/design_metal1.json:XPROP_DIR=$(CHECKS_DIR)/metal1_xprop \
  vt-share:DEF=$(METAL1_DEF):VT_NAME=vt_share_metal1 \
  check-floorplan:CHECK_DEF=$(METAL1_DEF) \
  clock-report:CLOCK_DEF=$(METAL1_DEF):REPORTS_DIR=$(METAL1_REPORTS) \
  worst-paths:PATHS_RUN=build/signoff/dpd_metal1:PATHS_OUT=build/paths/worst_paths_metal1.rst \
  power-estimate:POWER_RUN=build/signoff/dpd_metal1:POWER_OUT=build/power/estimate_dpd_metal1.rst \
  drop-maps:DROP_RUN=build/signoff/dpd_metal1:DROP_NAME=dpd_metal1 \
  metal1-views metal1-check-liberty
