# pins, macro lanes and M7 supply straps of the compact derivative against the base
COMPACT_DEF ?= build/compact/pnr/final.def
COMPACT_SITE_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(firstword $(ASAP7_USE_VT:VT=))_1x_220121a.lef
COMPACT_COMPARE = python3 scripts/compare_def.py --derivative --lef $(COMPACT_SITE_LEF) \
  $(foreach macro,$(MACRO_NAMES),--lef $(PLATFORM_DIR)/lef/$(macro).lef) $(FINAL_DEF)

.PHONY: compact-compare-def compact-compare-def-bad
compact-compare-def:
	$(COMPACT_COMPARE) $(COMPACT_DEF)

# The comparison must refuse pc_valid moved past its neighbour rst_n on the west edge, and moved onto the
# east edge by the die width less the 0.3 um pin length.
COMPACT_BAD_DIR = build/compare
COMPACT_BAD_ORDER = FAIL pins on the west edge in another order from place 49 of 51: pc_valid rst_n clk in the base, \
  rst_n pc_valid clk in the derivative
COMPACT_BAD_EDGE = FAIL pin pc_valid on the west edge in the base, on the east edge in the derivative

define compact_refuses
python3 tests/break_def.py $(COMPACT_DEF) $(COMPACT_BAD_DIR)/$(1).def --pin pc_valid $(2) > /dev/null || exit 1; \
$(COMPACT_COMPARE) $(COMPACT_BAD_DIR)/$(1).def > $(COMPACT_BAD_DIR)/$(1).txt; \
status=$$?; grep '^FAIL' $(COMPACT_BAD_DIR)/$(1).txt; \
if [ $$status -eq 1 ] && grep -qxF '$($(3))' $(COMPACT_BAD_DIR)/$(1).txt \
  && [ $$(grep -c '^FAIL' $(COMPACT_BAD_DIR)/$(1).txt) -eq 1 ]; then \
  echo "$(1) refused"; \
else \
  echo "$(1) not refused (exit $$status)"; exit 1; \
fi
endef

compact-compare-def-bad:
	@test -f $(COMPACT_DEF) || { echo "no derivative DEF $(COMPACT_DEF)"; exit 1; }
	@mkdir -p $(COMPACT_BAD_DIR)
	@$(call compact_refuses,pin_order,--pin-dy 0.288,COMPACT_BAD_ORDER)
	@$(call compact_refuses,pin_edge,--pin-dx 185.46,COMPACT_BAD_EDGE)
