$(if $(value FINAL_NETLIST),,$(error flow/views.mk needs flow/backend.mk: include it after that))
$(if $(value CELL_MODELS),,$(error flow/views.mk needs scripts/checks.mk: include it after that))

# hand-off views of a finished layout
# The layout's files are read as they stand, through the '/./' in their paths, which no stage rule matches,
# so that views of a finished layout in another folder never start a layout run there.
VIEWS_DIR ?= build/views/dpd
VIEWS_WORK ?= $(VIEWS_DIR).work
VIEWS_SIGNOFF ?= build/signoff/dpd
VIEWS_CORNERS ?= SS TT FF
VIEWS_LAYOUT = $(PNR_DIR)/.
VIEWS_ODB = $(VIEWS_LAYOUT)/results/10_finish.odb
VIEWS_DEF = $(VIEWS_LAYOUT)/final.def
VIEWS_NETLIST = $(VIEWS_LAYOUT)/final.v
VIEWS_GDS = $(VIEWS_LAYOUT)/final.gds
VIEWS_MODEL_SDC = $(SDC_FILE)
# ASAP7 has one set of extraction rules, which serves every corner
VIEWS_RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

VIEW_NAME = $(VIEWS_DIR)/$(DESIGN_NAME)
VIEWS_REBUILT = $(VIEW_NAME).lef $(foreach corner,$(VIEWS_CORNERS),$(VIEW_NAME)_$(corner).lib) \
  $(VIEW_NAME)_pins.csv $(VIEW_NAME)_scan.txt
VIEWS_ALL = $(VIEWS_REBUILT) $(VIEW_NAME).gds $(VIEW_NAME).v $(foreach corner,$(VIEWS_CORNERS),$(VIEW_NAME)_$(corner).spef) \
  $(VIEWS_DIR)/$(notdir $(SDC_FILE)) $(VIEWS_DIR)/$(notdir $(SHIFT_SDC_FILE)) $(VIEWS_DIR)/report.json
VIEWS_COMMITTED ?= views/dpd

.PHONY: views views-rebuilt views-install compare-def compare-def-bad check-liberty check-liberty-bad scan-shift-views \
  scan-shift-views-bad
views: $(VIEWS_ALL)
views-rebuilt: $(VIEWS_REBUILT)

# the views that the repository holds, for a commit
views-install: $(VIEWS_REBUILT)
	@mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/

$(VIEW_NAME).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_NAME).v: $(VIEWS_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/report.json: $(VIEWS_SIGNOFF)/report.json
	@mkdir -p $(@D)
	cp $< $@

# The models are written without the driving cells, since a driving cell on a clock port goes into every arc.
VIEWS_MODEL_SDC_COPY = $(VIEWS_WORK)/model_$(notdir $(VIEWS_MODEL_SDC))
$(VIEWS_MODEL_SDC_COPY): $(VIEWS_MODEL_SDC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

# parasitics, extracted from the final DEF by OpenROAD as at sign-off, one session a corner
$(VIEW_NAME)_%.spef: $(VIEWS_DEF) flow/views.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	@VIEWS_STEP=parasitics VIEWS_CORNER=$* VIEWS_DEF=$< VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) VIEWS_SPEF=$@.part \
	  openroad -threads $(TOOL_THREADS) -no_init -no_splash -exit flow/views.tcl > $(VIEWS_WORK)/spef_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_WORK)/spef_$*.log; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@echo "$* parasitics: $@"

# timing models in the router, one session a corner with only that corner's libraries
# The writer's banner is dropped from the committed views, which name no tool.
$(VIEW_NAME)_%.lib: $(VIEW_NAME)_%.spef $(VIEWS_ODB) $(VIEWS_MODEL_SDC_COPY) flow/views.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	@VIEWS_STEP=model VIEWS_CORNER=$* VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$< VIEWS_SDC=$(VIEWS_MODEL_SDC_COPY) VIEWS_LIB=$@.part \
	  $(call run_layout,flow/views.tcl,$(VIEWS_WORK)/model_$*.log) > /dev/null \
	  || { tail -n 20 $(VIEWS_WORK)/model_$*.log; rm -f $@.part; exit 1; }
	@sed '1{/generated-by/d}' $@.part > $@
	@rm $@.part
	@echo "$* timing model: $@"

$(VIEW_NAME).lef: $(VIEWS_ODB) flow/views.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	@VIEWS_STEP=abstract VIEWS_ODB=$< VIEWS_LEF=$@.part $(call run_layout,flow/views.tcl,$(VIEWS_WORK)/abstract.log) > /dev/null \
	  || { tail -n 20 $(VIEWS_WORK)/abstract.log; rm -f $@.part; exit 1; }
	@sed '1{/generated-by/d}' $@.part > $@
	@rm $@.part
	@echo "abstract: $@"

$(VIEW_NAME)_pins.csv: $(VIEWS_DEF) scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py $< $@

# chains as the routed netlist holds them, traced from each scan input
$(VIEW_NAME)_scan.txt: $(VIEWS_NETLIST) scripts/scan_shift.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	@SCAN_NETLIST=$< SCAN_PLUSARGS=$(VIEWS_WORK)/traced_chains.f SCAN_DESCRIPTION=$@.part \
	  $(OPENROAD_SCRIPT) scripts/scan_shift.tcl > $(VIEWS_WORK)/scan_trace.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(VIEWS_WORK)/scan_trace.log; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@grep '^scan trace' $(VIEWS_WORK)/scan_trace.log

# the shift simulation on the chains of the description: SCAN_VIEW the description, NETLIST the netlist
SCAN_VIEW ?= $(VIEW_NAME)_scan.txt
scan-shift-views: $(CELL_MODELS)
	@rm -rf $(VIEWS_WORK)/scan_shift; mkdir -p $(VIEWS_WORK)/scan_shift
	@python3 scripts/scan_chains.py $(SCAN_VIEW) > $(VIEWS_WORK)/scan_shift/chains.f || exit 1
	@[ -f $(CHECK_NETLIST) ] || { echo "FAIL no netlist $(CHECK_NETLIST)"; exit 1; }
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST) tb/scan_shift_tb.sv > $(VIEWS_WORK)/scan_shift/files.f
	@$(call simulate,$(VIEWS_WORK)/scan_shift/files.f,scan_shift_tb,$$(cat $(VIEWS_WORK)/scan_shift/chains.f),$(VIEWS_WORK)/scan_shift/shift.log); \
	  status=$$?; \
	  grep -E '^(ok|FAIL|SCAN SHIFT)|ERROR|error:' $(VIEWS_WORK)/scan_shift/shift.log; \
	  grep -q '^SCAN SHIFT PASS' $(VIEWS_WORK)/scan_shift/shift.log && [ $$status -eq 0 ]

# the simulation must reject a description whose chain 3 has the wrong polarity
scan-shift-views-bad: $(CELL_MODELS) $(VIEW_NAME)_scan.txt
	@mkdir -p $(VIEWS_WORK)
	@sed -E '/^chain 3 /{s/invert 0$$/invert X/;s/invert 1$$/invert 0/;s/invert X$$/invert 1/}' $(VIEW_NAME)_scan.txt \
	  > $(VIEWS_WORK)/scan_bad.txt
	@$(MAKE) --no-print-directory scan-shift-views SCAN_VIEW=$(VIEWS_WORK)/scan_bad.txt > $(VIEWS_WORK)/scan_bad.log 2>&1; \
	  status=$$?; \
	  grep -E '^(FAIL|SCAN SHIFT)' $(VIEWS_WORK)/scan_bad.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL chain 3 ' $(VIEWS_WORK)/scan_bad.log \
	    && [ $$(grep -c '^FAIL chain' $(VIEWS_WORK)/scan_bad.log) -eq 1 ]; then \
	    echo "description with a wrong polarity rejected"; \
	  else \
	    echo "description with a wrong polarity not rejected (exit $$status)"; exit 1; \
	  fi

# outline, pins, macros and power grid of two DEF files
compare-def:
	@[ -n "$(DEF_A)" ] && [ -n "$(DEF_B)" ] || { echo "compare-def needs DEF_A and DEF_B"; exit 2; }
	python3 scripts/compare_def.py $(DEF_A) $(DEF_B)

# the comparison must name a pin moved along its edge and a macro moved by one site
BAD_DEF_SOURCE ?= $(VIEWS_DEF)
BAD_DEF_PIN = pc_valid
BAD_DEF_MACRO = g_pair\[2\].u_glitch.u_table.u_macro
compare-def-bad:
	@mkdir -p $(VIEWS_WORK)
	@python3 tests/break_def.py $(BAD_DEF_SOURCE) $(VIEWS_WORK)/bad.def --pin $(BAD_DEF_PIN) --pin-dy 0.288 \
	  --component '$(BAD_DEF_MACRO)' --component-dx $(CORE_STEP_X)
	@python3 scripts/compare_def.py $(BAD_DEF_SOURCE) $(VIEWS_WORK)/bad.def > $(VIEWS_WORK)/compare_bad.txt; status=$$?; \
	  cat $(VIEWS_WORK)/compare_bad.txt; \
	  if [ $$status -eq 1 ] && grep -qF 'DIFF pin $(BAD_DEF_PIN) placement' $(VIEWS_WORK)/compare_bad.txt \
	    && grep -qF 'DIFF macro $(BAD_DEF_MACRO) location' $(VIEWS_WORK)/compare_bad.txt; then \
	    echo "damaged DEF rejected"; \
	  else \
	    echo "damaged DEF not rejected (exit $$status)"; exit 1; \
	  fi

# timing models against the flat block at the slow and fast corners
LIBERTY_CHECK_CORNERS ?= SS FF
LIBERTY_TOLERANCE ?= 5
define check_liberty
mkdir -p $(2); \
CHECK_WORK=$(2) CHECK_TOLERANCE=$(LIBERTY_TOLERANCE) CHECK_CORNERS='$(3)' \
  CHECK_LIB_PATTERN=$(1)_%CORNER%.lib CHECK_SPEF_PATTERN=$(VIEW_NAME)_%CORNER%.spef \
  CHECK_NETLIST=$(VIEW_NAME).v CHECK_SDC=$(VIEWS_MODEL_SDC_COPY) \
  sta -no_init -no_splash -exit scripts/check_liberty.tcl > $(2)/check.txt 2>&1; \
status=$$?; \
grep -E '^(ok|FAIL|liberty check)|^Error' $(2)/check.txt
endef

check-liberty: $(foreach corner,$(LIBERTY_CHECK_CORNERS),$(VIEW_NAME)_$(corner).lib $(VIEW_NAME)_$(corner).spef) \
  $(VIEW_NAME).v $(VIEWS_MODEL_SDC_COPY)
	@$(call check_liberty,$(VIEW_NAME),$(VIEWS_WORK)/liberty_check,$(LIBERTY_CHECK_CORNERS)); exit $$status

# the check must reject a slow model whose setup from pc_data[0] is 20 ps late
check-liberty-bad: $(VIEW_NAME)_SS.lib $(VIEW_NAME)_SS.spef $(VIEW_NAME).v $(VIEWS_MODEL_SDC_COPY)
	@mkdir -p $(VIEWS_WORK)/liberty_bad
	@python3 tests/break_liberty.py $(VIEW_NAME)_SS.lib $(VIEWS_WORK)/liberty_bad/$(DESIGN_NAME)_SS.lib \
	  --pin 'pc_data[0]' --arc setup_rising --add 20
	@$(call check_liberty,$(VIEWS_WORK)/liberty_bad/$(DESIGN_NAME),$(VIEWS_WORK)/liberty_bad,SS); \
	  if [ $$status -eq 1 ] && grep -q '^FAIL SS pc_data\[0\] *setup' $(VIEWS_WORK)/liberty_bad/check.txt; then \
	    echo "damaged model rejected"; \
	  else \
	    echo "damaged model not rejected (exit $$status)"; exit 1; \
	  fi
