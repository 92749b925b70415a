PIN_MACROS = fakeram7_256x32 fakeregfile_128x64 fakeram7_256x34 fakeregfile_32x46
PIN_BAD_DIR = tests/cases/macro_pins_bad
macro_pins = python3 scripts/macro_pins.py $(1) $(PLATFORM_DIR)/lef/$(2).lef $(PLATFORM_DIR)/lib/NLDM/$(2).lib

.PHONY: macro-pins macro-pins-bad

# every macro model's ports against the kit's LEF and Liberty pins
macro-pins:
	@failed=0; \
	  for macro in $(PIN_MACROS); do \
	    $(call macro_pins,tb/macros/$$macro.sv,$$macro) || failed=1; \
	  done; \
	  exit $$failed

# $(1) macro, $(2) line the check must print for the broken copy
define macro_pins_bad
$(call macro_pins,$(PIN_BAD_DIR)/$(1).sv,$(1)) > $(CHECKS_DIR)/macro_pins_bad/$(1).txt 2>&1; status=$$?; \
grep '^FAIL' $(CHECKS_DIR)/macro_pins_bad/$(1).txt; \
if [ $$status -eq 1 ] && grep -qF '$(2)' $(CHECKS_DIR)/macro_pins_bad/$(1).txt; then \
  echo "broken $(1) model rejected"; \
else \
  echo "broken $(1) model not rejected (exit $$status)"; exit 1; \
fi
endef

# one copy has a data input one bit short, the other a renamed mask input
macro-pins-bad:
	@rm -rf $(CHECKS_DIR)/macro_pins_bad; mkdir -p $(CHECKS_DIR)/macro_pins_bad
	@$(call macro_pins_bad,fakeram7_256x34,FAIL fakeram7_256x34: wd_in is input [32:0] in the model)
	@$(call macro_pins_bad,fakeregfile_32x46,FAIL fakeregfile_32x46: LEF pin wmask_in (input [45:0]) is not a model port)
