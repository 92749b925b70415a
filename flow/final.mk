# final revision's layout, started from the base's power grid with the final netlist
FINAL_DIR ?= build/final
FINAL_NETLIST_SYNTH ?= $(FINAL_DIR)/synth/dpd_synth.v
FINAL_PNR_DIR ?= $(FINAL_DIR)/pnr
FROZEN_BASE_DEF ?= build/pnr/results/2_grid.def

# The base's stages run on in their own rules, with the grid stage read from the base in place of being built.
# The base is never made from here: a start that changed under the final layout would move its pins and grid.
# The ECO trims the routed tree to 36 ps of late arrivals at SS by threshold voltage (flow/backend.tcl), which
# keeps the skew within the bound of 44 ps and needs no new wires.
FINAL_LAYOUT = $(MAKE) --no-print-directory PNR_DIR=$(FINAL_PNR_DIR) NETLIST=$(FINAL_NETLIST_SYNTH) \
  SCRIPT_2_grid=flow/frozen.tcl INPUT_2_grid='$(FROZEN_BASE_DEF) $(FINAL_NETLIST_SYNTH) flow/labels.tcl' \
  FROZEN_BASE_DEF=$(FROZEN_BASE_DEF) CLOCK_THRESHOLD_SKEW=36

.PHONY: final-layout final-detail final-start
final-start:
	@test -f $(FROZEN_BASE_DEF) || { echo "no base floorplan $(FROZEN_BASE_DEF): build the base's grid stage first"; exit 1; }
	@test -f $(FINAL_NETLIST_SYNTH) || { echo "no final netlist $(FINAL_NETLIST_SYNTH)"; exit 1; }

final-detail: final-start
	$(FINAL_LAYOUT) detail

final-layout: final-start
	$(FINAL_LAYOUT) finish gds power-sources

# design description of the final revision, with paths from the repository's root
FINAL_DESIGN = $(FINAL_DIR)/src/design_final.json
.PHONY: final-design
final-design:
	python3 eco/revision_design.py $(FINAL_DIR)/src $(FINAL_DESIGN) FINAL_CASES='"{source}/tests/cases/final/"'

# the whole final revision: sources, synthesis and the layout on the base's grid
FINAL_BUILD = final-sources final-design final-synth final-layout

# The engine's growth band is the filter's, so the final layout is checked without a reserve for it.
FINAL_CHECK_CONFIG = $(FINAL_DIR)/config.mk
$(FINAL_CHECK_CONFIG): flow/config.mk
	@mkdir -p $(@D)
	sed 's/^export ENGINE_GROWTH = .*/export ENGINE_GROWTH = 0/' $< > $@

.PHONY: final-floorplan-check final-compare-def
final-floorplan-check: $(FINAL_CHECK_CONFIG)
	CHECK_DEF=$(FINAL_PNR_DIR)/final.def CHECK_CONFIG=$(FINAL_CHECK_CONFIG) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# outline, pins, macros and supply wiring of the two revisions must be the same
final-compare-def:
	python3 scripts/compare_def.py $(FINAL_DEF) $(FINAL_PNR_DIR)/final.def

# the project's own checks on the final revision, as for the base
FINAL_OWN_CHECKS = final-compare-def final-floorplan-check \
  scan-shift:NETLIST=$(FINAL_PNR_DIR)/final.v:SCAN_DIR=$(CHECKS_DIR)/final_scan_shift \
  xprop:NETLIST=$(FINAL_PNR_DIR)/final.v:RTL_DESIGN=$(FINAL_DESIGN):XPROP_DIR=$(CHECKS_DIR)/final_xprop \
  vt-share:DEF=$(FINAL_PNR_DIR)/final.def:VT_NAME=vt_share_final \
  clock-report:CLOCK_DEF=$(FINAL_PNR_DIR)/final.def:REPORTS_DIR=$(FINAL_PNR_DIR)/reports \
  worst-paths:PATHS_RUN=build/signoff/dpd_final:PATHS_OUT=build/paths/worst_paths_final.rst \
  power-estimate:POWER_RUN=build/signoff/dpd_final:POWER_OUT=build/power/estimate_dpd_final.rst \
  drop-maps:DROP_RUN=build/signoff/dpd_final:DROP_NAME=dpd_final

# hand-off views of the final revision
FINAL_VIEWS = $(MAKE) --no-print-directory PNR_DIR=$(FINAL_PNR_DIR) VIEWS_DIR=build/views/dpd_final \
  VIEWS_COMMITTED=views/dpd_final VIEWS_SIGNOFF=build/signoff/dpd_final
.PHONY: final-views final-views-rebuilt final-views-install final-check-liberty
final-views:
	$(FINAL_VIEWS) views
final-views-rebuilt:
	$(FINAL_VIEWS) views-rebuilt
final-views-install:
	$(FINAL_VIEWS) views-install
final-check-liberty:
	$(FINAL_VIEWS) check-liberty
