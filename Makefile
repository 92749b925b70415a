include tools/tools.mk
include tools/pnr.mk
include flow/config.mk

NETLIST ?= $(SYNTH_DIR)/dpd_synth.v
SDC_FILE ?= constraints/dpd_func.sdc
PNR_DIR ?= build/pnr
RESULTS_DIR = $(PNR_DIR)/results
REPORTS_DIR = $(PNR_DIR)/reports
LOGS_DIR = $(PNR_DIR)/logs
export NETLIST SDC_FILE RESULTS_DIR REPORTS_DIR FLOW_HOME
export NUM_CORES = $(TOOL_THREADS)

STAGES = 1_floorplan 2_grid 3_scan 4_place 5_stitch 6_detail
SCRIPT_1_floorplan = flow/floorplan.tcl
SCRIPT_2_grid = flow/grid.tcl
SCRIPT_3_scan = flow/scan.tcl
SCRIPT_4_place = flow/place.tcl
SCRIPT_5_stitch = flow/stitch.tcl
SCRIPT_6_detail = flow/detail.tcl
INPUT_1_floorplan = $(NETLIST) flow/labels.tcl $(FLOORPLAN_AREAS)
INPUT_2_grid = $(RESULTS_DIR)/1_floorplan.odb
INPUT_3_scan = $(RESULTS_DIR)/2_grid.odb
INPUT_4_place = $(RESULTS_DIR)/3_scan.odb $(SDC_FILE)
INPUT_5_stitch = $(RESULTS_DIR)/4_place.odb
INPUT_6_detail = $(RESULTS_DIR)/5_stitch.odb $(SDC_FILE)

.PHONY: floorplan grid scan place stitch detail layout check-floorplan check-floorplan-bad check-outline-bad check-flow-bad \
  check-constraints-bad check-macros-bad check-supplies-bad early pictures clean-layout
floorplan: $(RESULTS_DIR)/1_floorplan.odb
grid: $(RESULTS_DIR)/2_grid.odb
scan: $(RESULTS_DIR)/3_scan.odb
place: $(RESULTS_DIR)/4_place.odb
stitch: $(RESULTS_DIR)/5_stitch.odb
detail: $(RESULTS_DIR)/6_detail.odb
layout: detail check-floorplan

define stage_rule
$(RESULTS_DIR)/$(1).odb: $$(INPUT_$(1)) $$(SCRIPT_$(1)) flow/load.tcl flow/config.mk
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOGS_DIR)
	$$(call run_layout,$$(SCRIPT_$(1)),$(LOGS_DIR)/$(1).log) > /dev/null \
	  || { tail -n 30 $(LOGS_DIR)/$(1).log; rm -f $$@; exit 1; }
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(stage))))
$(RESULTS_DIR)/%.def: $(RESULTS_DIR)/%.odb ;
$(RESULTS_DIR)/%.v: $(RESULTS_DIR)/%.odb ;

-include flow/backend.mk
include scripts/checks.mk
include scripts/formal.mk
include scripts/paths.mk
include scripts/power.mk
include scripts/regs_faults.mk

# floorplan and scan targets, on the last placed stage
CHECK_DEF ?= $(RESULTS_DIR)/6_detail.def
check-floorplan: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# the check must reject a floorplan that breaks its rules
check-floorplan-bad:
	@mkdir -p $(REPORTS_DIR)
	@CHECK_DEF=tests/cases/floorplan_bad.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(REPORTS_DIR)/floorplan_bad.txt 2>&1; status=$$?; \
	  grep '^FAIL' $(REPORTS_DIR)/floorplan_bad.txt; \
	  if [ $$status -eq 1 ] && grep -q '^floorplan check: [0-9]* failures' $(REPORTS_DIR)/floorplan_bad.txt; then \
	    echo "bad floorplan rejected"; \
	  else \
	    echo "bad floorplan not rejected (exit $$status)"; exit 1; \
	  fi

# the outline check must reject the 1.895:1 die of the first sign-off, with the layout unchanged inside it
OLD_DIE = 192348 101520
check-outline-bad: $(CHECK_DEF)
	@mkdir -p $(REPORTS_DIR)
	@sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( $(OLD_DIE) ) ;/' $(CHECK_DEF) > $(REPORTS_DIR)/outline_bad.def
	@CHECK_DEF=$(REPORTS_DIR)/outline_bad.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(REPORTS_DIR)/outline_bad.txt 2>&1; status=$$?; \
	  grep '^FAIL die' $(REPORTS_DIR)/outline_bad.txt; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL die width over height is 1.895' $(REPORTS_DIR)/outline_bad.txt; then \
	    echo "old outline rejected"; \
	  else \
	    echo "old outline not rejected (exit $$status)"; exit 1; \
	  fi

# the flow's own guards: each case breaks one checkpoint or constraint, and the stage after it must stop
# with the guard's message
BAD_DIR = $(PNR_DIR)/bad
CONSTRAINT_CASES = sdc_port sdc_pin sdc_cell sdc_clock sdc_lib_cell sdc_unconstrained sdc_unconstrained_place
MACRO_CASES = grid core overlap halo spacing status orient
SUPPLY_CASES = cell_open macro_open wrong_net

# $(1) case, $(2) checkpoint it breaks, $(3) stage script, $(4) what the guard prints, $(5) constraints
define bad_case
.PHONY: bad-$(1)
bad-$(1): $(RESULTS_DIR)/$(2).odb
	@rm -rf $(BAD_DIR)/$(1)
	@mkdir -p $(BAD_DIR)/$(1)/results $(BAD_DIR)/$(1)/reports
	@BREAK_CASE=$(1) BREAK_INPUT=$$< RESULTS_DIR=$(BAD_DIR)/$(1)/results \
	  $$(call run_layout,tests/break_layout.tcl,$(BAD_DIR)/$(1)/break.log) > /dev/null \
	  || { tail -n 20 $(BAD_DIR)/$(1)/break.log; exit 1; }
	@SDC_FILE=$(5) RESULTS_DIR=$(BAD_DIR)/$(1)/results REPORTS_DIR=$(BAD_DIR)/$(1)/reports \
	  $$(call run_layout,$(3),$(BAD_DIR)/$(1)/stage.log) > /dev/null 2>&1; status=$$$$?; \
	  if [ $$$$status -ne 0 ] && grep -q '$(4)' $(BAD_DIR)/$(1)/stage.log; then \
	    echo "$(1) rejected: $$$$(grep -m 1 '$(4)' $(BAD_DIR)/$(1)/stage.log)"; \
	  else \
	    echo "$(1) not rejected (exit $$$$status)"; exit 1; \
	  fi
endef
$(eval $(call bad_case,sdc_port,3_scan,flow/place.tcl,matches nothing: get_ports,tests/cases/sdc_port.sdc))
$(eval $(call bad_case,sdc_pin,3_scan,flow/place.tcl,matches nothing: get_pins,tests/cases/sdc_pin.sdc))
$(eval $(call bad_case,sdc_cell,3_scan,flow/place.tcl,matches nothing: get_cells,tests/cases/sdc_cell.sdc))
$(eval $(call bad_case,sdc_clock,3_scan,flow/place.tcl,matches nothing: get_clocks,tests/cases/sdc_clock.sdc))
$(eval $(call bad_case,sdc_lib_cell,3_scan,flow/place.tcl,matches nothing: get_lib_cells,tests/cases/sdc_lib_cell.sdc))
$(eval $(call bad_case,sdc_unconstrained,5_stitch,flow/detail.tcl,unconstrained endpoint: dac_code,tests/cases/sdc_unconstrained.sdc))
$(eval $(call bad_case,sdc_unconstrained_place,3_scan,flow/place.tcl,unconstrained endpoint: dac_code,tests/cases/sdc_unconstrained.sdc))
$(eval $(call bad_case,grid,1_floorplan,flow/grid.tcl,off the placement grid,$(SDC_FILE)))
$(eval $(call bad_case,core,1_floorplan,flow/grid.tcl,outside the core,$(SDC_FILE)))
$(eval $(call bad_case,overlap,1_floorplan,flow/grid.tcl,overlaps,$(SDC_FILE)))
$(eval $(call bad_case,halo,1_floorplan,flow/grid.tcl,um halo of,$(SDC_FILE)))
$(eval $(call bad_case,spacing,1_floorplan,flow/grid.tcl,um macro spacing,$(SDC_FILE)))
$(eval $(call bad_case,status,1_floorplan,flow/grid.tcl,not fixed,$(SDC_FILE)))
$(eval $(call bad_case,orient,1_floorplan,flow/grid.tcl,not R0 or MY,$(SDC_FILE)))
$(eval $(call bad_case,cell_open,2_grid,flow/scan.tcl,VDD is on no net,$(SDC_FILE)))
$(eval $(call bad_case,macro_open,2_grid,flow/scan.tcl,u_macro/VSS is on no net,$(SDC_FILE)))
$(eval $(call bad_case,wrong_net,2_grid,flow/scan.tcl,VSS is on VDD,$(SDC_FILE)))

check-constraints-bad: $(addprefix bad-,$(CONSTRAINT_CASES))
check-macros-bad: $(addprefix bad-,$(MACRO_CASES))
check-supplies-bad: $(addprefix bad-,$(SUPPLY_CASES))
check-flow-bad: check-constraints-bad check-macros-bad check-supplies-bad

early: $(RESULTS_DIR)/6_detail.odb
	signoff run signoff/dpd.toml --early $(RESULTS_DIR)/6_detail.def

PICTURE_RESOLUTION ?= 0.1
pictures:
	for def in $(wildcard $(RESULTS_DIR)/*.def); do \
	  PICTURE_DEF=$$def PICTURE_PNG=$${def%.def}.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > /dev/null || exit 1; \
	done

clean-layout:
	rm -rf $(PNR_DIR)

# the whole build to GDS, the sign-off command and the project's own checks, for each revision
# Every check runs even when one before it failed, so that one run lists all that is left to do. Without
# a complete build nothing is judged, because older layouts may still lie in the build folder. An open
# verdict, whose failures all stand in the pending list, fails nothing here. The metal and final revisions
# start from the base's layout, so they are built only after the base's build passed.
SIGNOFF_LOGS = $(CHECKS_DIR)/signoff
SIGNOFF_BUILD = synth detail cts route eco finish gds power-sources views-rebuilt
OWN_CHECKS = scan-shift:NETLIST=$(FINAL_NETLIST) xprop:NETLIST=$(FINAL_NETLIST) vt-share:DEF=$(FINAL_DEF) \
  check-floorplan:CHECK_DEF=$(FINAL_DEF) check-outline-bad clock-report worst-paths views check-liberty \
  check-liberty-bad compare-def-bad power-estimate power-estimate-bad drop-maps
METAL1_SIGNOFF_BUILD = metal1-sources metal1-design metal1-synth metal1-layout metal1-views-rebuilt
FINAL_SIGNOFF_BUILD = $(FINAL_BUILD) final-views-rebuilt
FINAL_SIGNOFF_CHECKS = $(FINAL_OWN_CHECKS) final-views final-check-liberty

# $(1) revision, $(2) build targets, $(3) configuration, $(4) sign-off folder, $(5) own checks
define signoff_revision
echo "=== $(1) build"; \
if $(MAKE) --no-print-directory $(2) > $(SIGNOFF_LOGS)/$(1)_build.log 2>&1; then \
  summary="$$summary|PASS $(1) build"; built=1; \
else \
  tail -n 30 $(SIGNOFF_LOGS)/$(1)_build.log; summary="$$summary|FAIL $(1) build, see $(SIGNOFF_LOGS)/$(1)_build.log"; \
  failed=1; built=0; \
fi; \
if [ $$built -eq 1 ]; then \
  echo "=== $(1) signoff"; \
  signoff run $(3) --out $(4) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$(1)_signoff.log 2>&1; \
  status=$$?; \
  verdict=$$(tail -n 1 $(SIGNOFF_LOGS)/$(1)_signoff.log); \
  cat $(SIGNOFF_LOGS)/$(1)_signoff.log; \
  case "$$status $$verdict" in \
    "0 SIGNOFF PASS"*) summary="$$summary|PASS $(1) signoff: $$verdict";; \
    0*) summary="$$summary|OPEN $(1) signoff: $$verdict";; \
    *) summary="$$summary|FAIL $(1) signoff: $$verdict"; failed=1;; \
  esac; \
  for check in $(5); do \
    name=$${check%%:*}; \
    echo "=== $(1) $$name"; \
    if $(MAKE) --no-print-directory $$(echo $$check | tr ':' ' ') > $(SIGNOFF_LOGS)/$(1)_$$name.log 2>&1; then \
      summary="$$summary|PASS $(1) $$name"; \
    else \
      summary="$$summary|FAIL $(1) $$name, see $(SIGNOFF_LOGS)/$(1)_$$name.log"; failed=1; \
    fi; \
    cat $(SIGNOFF_LOGS)/$(1)_$$name.log; \
  done; \
else \
  summary="$$summary|SKIP $(1) signoff and own checks, for want of a build"; \
fi
endef

# The metal, final and low-power revisions and the speed grade start from the base's layout, so they are built
# only after the base's build passed. The levels are then built and signed off side by side, at most
# SIGNOFF_JOBS at a time, each with SIGNOFF_THREADS for the sign-off command, and their outputs are printed
# in turn once all have ended. Five sign-offs at once, each up to 7.6 GB, ran the machine's 47 GB out
# beside a CI run, and one was killed.
SIGNOFF_THREADS ?= 4
SIGNOFF_JOBS ?= 4
SIGNOFF_LEVELS = dpd dpd_metal1 dpd_final dpd_fast dpd_compact dpd_lp dpd_parity
LEVEL_BUILD_dpd = $(SIGNOFF_BUILD)
LEVEL_CHECKS_dpd = $(OWN_CHECKS)
LEVEL_BUILD_dpd_metal1 = $(METAL1_SIGNOFF_BUILD)
LEVEL_CHECKS_dpd_metal1 = $(METAL1_OWN_CHECKS)
LEVEL_BUILD_dpd_final = $(FINAL_SIGNOFF_BUILD)
LEVEL_CHECKS_dpd_final = $(FINAL_SIGNOFF_CHECKS)
LEVEL_BUILD_dpd_fast = $(FAST_BUILD)
LEVEL_CHECKS_dpd_fast = $(FAST_OWN_CHECKS)
LEVEL_BUILD_dpd_compact = $(COMPACT_BUILD)
LEVEL_CHECKS_dpd_compact = $(COMPACT_OWN_CHECKS)
LEVEL_BUILD_dpd_lp = $(LP_BUILD)
LEVEL_CHECKS_dpd_lp = $(LP_OWN_CHECKS)
LEVEL_BUILD_dpd_parity = $(PARITY_BUILD)
LEVEL_CHECKS_dpd_parity = $(PARITY_OWN_CHECKS)

.PHONY: signoff signoff-base-build $(addprefix signoff-level-,$(SIGNOFF_LEVELS)) $(addprefix signoff-out-,$(SIGNOFF_LEVELS))
signoff:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS)
	@echo "=== base build"; \
	  if $(MAKE) --no-print-directory $(SIGNOFF_BUILD) $(CELL_MODELS) > $(SIGNOFF_LOGS)/base_build.log 2>&1; then \
	    echo "PASS base build" > $(SIGNOFF_LOGS)/summary_build.txt; \
	    $(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix signoff-out-,$(SIGNOFF_LEVELS)); \
	    echo "=== layouts" > $(SIGNOFF_LOGS)/released.out; \
	    if $(MAKE) --no-print-directory check-released check-released-bad >> $(SIGNOFF_LOGS)/released.out 2>&1; then \
	      echo "PASS layouts, byte for byte runs r2 to r5" >> $(SIGNOFF_LOGS)/summary_build.txt; \
	    else \
	      echo "FAIL layouts, see $(SIGNOFF_LOGS)/released.out" >> $(SIGNOFF_LOGS)/summary_build.txt; \
	    fi; \
	  else \
	    tail -n 30 $(SIGNOFF_LOGS)/base_build.log; \
	    echo "FAIL base build, see $(SIGNOFF_LOGS)/base_build.log" > $(SIGNOFF_LOGS)/summary_build.txt; \
	    echo "SKIP every level's sign-off and own checks, since the other levels start from the base's layout" \
	      >> $(SIGNOFF_LOGS)/summary_build.txt; \
	  fi; \
	  failed=0; \
	  for level in $(SIGNOFF_LEVELS); do \
	    if [ -f $(SIGNOFF_LOGS)/$$level.out ]; then cat $(SIGNOFF_LOGS)/$$level.out; fi; \
	  done; \
	  if [ -f $(SIGNOFF_LOGS)/released.out ]; then cat $(SIGNOFF_LOGS)/released.out; fi; \
	  echo "=== summary"; \
	  cat $(SIGNOFF_LOGS)/summary_build.txt; \
	  grep -q '^FAIL' $(SIGNOFF_LOGS)/summary_build.txt && failed=1; \
	  for level in $(SIGNOFF_LEVELS); do \
	    if [ -f $(SIGNOFF_LOGS)/summary_$$level.txt ]; then \
	      cat $(SIGNOFF_LOGS)/summary_$$level.txt; \
	      grep -q '^FAIL' $(SIGNOFF_LOGS)/summary_$$level.txt && failed=1; \
	    elif grep -q '^PASS' $(SIGNOFF_LOGS)/summary_build.txt; then \
	      echo "FAIL $$level: no summary, see $(SIGNOFF_LOGS)/$$level.out"; failed=1; \
	    fi; \
	  done; \
	  exit $$failed

# one level's run with its output in a file of its own
# A level's build steps depend on each other by their order alone, so each level runs them one at a time.
$(addprefix signoff-out-,$(SIGNOFF_LEVELS)): signoff-out-%:
	@$(MAKE) --no-print-directory -j 1 signoff-level-$* > $(SIGNOFF_LOGS)/$*.out 2>&1 || true

# one level's build, sign-off and own checks, with its summary lines in a file of its own
$(addprefix signoff-level-,$(SIGNOFF_LEVELS)): signoff-level-%:
	@failed=0; summary=""; built=0; \
	  $(call signoff_revision,$*,$(LEVEL_BUILD_$*),signoff/$*.toml,build/signoff/$*,$(LEVEL_CHECKS_$*)); \
	  echo "$$summary" | tr '|' '\n' | sed '/^$$/d' > $(SIGNOFF_LOGS)/summary_$*.txt

include flow/views.mk
include eco/eco.mk
include eco/metal1.mk
include eco/lp.mk
include eco/parity.mk
include flow/final.mk
include flow/metal1.mk
include flow/fast.mk
include flow/compact.mk
include scripts/cells.mk
include scripts/derivative.mk
include scripts/breakdown.mk
include flow/lp.mk
include scripts/macro_pins.mk
include flow/parity.mk
include eco/parity_proof.mk
include scripts/abort.mk
