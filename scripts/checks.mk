$(if $(value FINAL_NETLIST),,$(error scripts/checks.mk needs flow/backend.mk: include it after that))

CHECKS_DIR ?= build/checks
RTL_DESIGN ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RTL_DESIGN)"))["files"]))')
MACRO_MODELS = $(foreach macro,$(MACRO_NAMES),tb/macros/$(macro).sv)
OPENROAD_SCRIPT = openroad -no_init -no_splash -exit

# a netlist given on the command line is checked, else the final one
CHECK_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(FINAL_NETLIST))

# cell models of every threshold voltage in use, renamed from the kit's, which covers RVT alone
STDCELL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(CHECKS_DIR)/cells/asap7_cells.v
$(CELL_MODELS): flow/config.mk
	@mkdir -p $(@D)
	@for vt in $(ASAP7_USE_VT); do \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$${vt%VT}'/g' $(STDCELL_DIR)/asap7sc7p5t_*.v $(STDCELL_DIR)/empty.v || exit 1; \
	done > $@.part
	@mv $@.part $@

.PHONY: scan-shift scan-shift-bad xprop xprop-bad vt-share vt-share-bad

# scan shift: $(1) netlist to simulate, $(2) folder, $(3) netlist whose chains are traced
define scan_shift
rm -rf $(2); mkdir -p $(2); \
for file in $(1) $(3); do [ -f $$file ] || { echo "FAIL no netlist $$file"; exit 1; }; done; \
SCAN_NETLIST=$(3) SCAN_PLUSARGS=$(2)/chains.f $(OPENROAD_SCRIPT) scripts/scan_shift.tcl > $(2)/trace.log 2>&1; \
trace=$$?; \
grep -E '^(ok|FAIL|scan trace|Error)|^\[ERROR' $(2)/trace.log; \
printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(1) tb/scan_shift_tb.sv > $(2)/files.f; \
$(call simulate,$(2)/files.f,scan_shift_tb,$$(cat $(2)/chains.f 2> /dev/null),$(2)/shift.log); \
shift=$$?; \
grep -E '^(ok|FAIL|SCAN SHIFT)|ERROR|error:' $(2)/shift.log; \
grep -q '^SCAN SHIFT PASS' $(2)/shift.log || shift=1
endef

SCAN_DIR = $(CHECKS_DIR)/scan_shift
scan-shift: $(CELL_MODELS)
	@$(call scan_shift,$(CHECK_NETLIST),$(SCAN_DIR)/run,$(CHECK_NETLIST)); \
	  echo "scan shift of $(CHECK_NETLIST): trace exit $$trace, simulation exit $$shift"; \
	  [ $$trace -eq 0 ] && [ $$shift -eq 0 ]

# the check must reject a netlist in which one chain's first and last flops trade scan inputs: its trace
# finds the loop, and the copy fails to shift as the chains of the real netlist do
BREAK_CHAIN ?= 3
scan-shift-bad: $(CELL_MODELS)
	@rm -rf $(SCAN_DIR)/bad; mkdir -p $(SCAN_DIR)/bad
	@BREAK_CHAIN=$(BREAK_CHAIN) BREAK_INPUT=$(CHECK_NETLIST) BREAK_OUTPUT=$(SCAN_DIR)/bad/broken.v \
	  $(OPENROAD_SCRIPT) tests/break_scan.tcl > $(SCAN_DIR)/bad/break.log 2>&1 \
	  || { tail -n 20 $(SCAN_DIR)/bad/break.log; exit 1; }
	@grep '^chain' $(SCAN_DIR)/bad/break.log
	@echo "== trace of the copy"
	@SCAN_NETLIST=$(SCAN_DIR)/bad/broken.v SCAN_PLUSARGS=$(SCAN_DIR)/bad/broken_chains.f \
	  $(OPENROAD_SCRIPT) scripts/scan_shift.tcl > $(SCAN_DIR)/bad/broken_trace.log 2>&1; status=$$?; \
	  grep -E '^(ok   chain $(BREAK_CHAIN) |FAIL|scan trace)' $(SCAN_DIR)/bad/broken_trace.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL [0-9]* scan flops on no chain' $(SCAN_DIR)/bad/broken_trace.log; then \
	    echo "broken chain rejected by the trace"; \
	  else \
	    echo "broken chain not rejected by the trace (exit $$status)"; exit 1; \
	  fi
	@echo "== the copy shifted by the chains of $(CHECK_NETLIST)"
	@$(call scan_shift,$(SCAN_DIR)/bad/broken.v,$(SCAN_DIR)/bad/shift,$(CHECK_NETLIST)); \
	  if [ $$trace -eq 0 ] && [ $$shift -ne 0 ] && grep -q '^FAIL chain $(BREAK_CHAIN) ' $(SCAN_DIR)/bad/shift/shift.log \
	    && ! grep '^FAIL chain' $(SCAN_DIR)/bad/shift/shift.log | grep -qv '^FAIL chain $(BREAK_CHAIN) '; then \
	    echo "broken chain rejected by the simulation"; \
	  else \
	    echo "broken chain not rejected by the simulation (trace exit $$trace, simulation exit $$shift)"; exit 1; \
	  fi

# four-state run from unknown registers: $(1) name, $(2) design files, $(3) defines
XPROP_DIR = $(CHECKS_DIR)/xprop
RTL_DEFINES = +define+DUT_PARAMETERS=\#(.MEMORY_DEPTH($(MEMORY_DEPTH)))
define xprop
mkdir -p $(XPROP_DIR); \
printf '%s\n' '$(3)' $(CELL_MODELS) $(MACRO_MODELS) $(2) tb/xprop_tb.sv > $(XPROP_DIR)/$(1).f; \
$(call simulate,$(XPROP_DIR)/$(1).f,xprop_tb,,$(XPROP_DIR)/$(1).log); \
status=$$?; \
grep -E '^(ok|FAIL|XPROP)|ERROR|error:' $(XPROP_DIR)/$(1).log; \
grep -q '^XPROP PASS' $(XPROP_DIR)/$(1).log || status=1
endef

xprop: $(CELL_MODELS)
	@failed=0; \
	  echo "== RTL at MEMORY_DEPTH $(MEMORY_DEPTH)"; \
	  $(call xprop,rtl,$(RTL_FILES),$(RTL_DEFINES)); [ $$status -eq 0 ] || failed=1; \
	  echo "== $(CHECK_NETLIST)"; \
	  if [ -f $(CHECK_NETLIST) ]; then \
	    $(call xprop,netlist,$(CHECK_NETLIST)); [ $$status -eq 0 ] || failed=1; \
	  else \
	    echo "FAIL no netlist $(CHECK_NETLIST)"; failed=1; \
	  fi; \
	  exit $$failed

# the check must reject RTL whose interrupt registers lose their reset
XPROP_BAD_FILE = rtl/dpd_apb.sv
xprop-bad: $(CELL_MODELS)
	@rm -rf $(XPROP_DIR)/bad; mkdir -p $(XPROP_DIR)/bad/rtl
	@cp $(RTL_FILES) $(XPROP_DIR)/bad/rtl/
	@sed -i 's/if (rst) begin/if (1'"'"'b0) begin/' $(XPROP_DIR)/bad/$(XPROP_BAD_FILE)
	@changed=$$(diff $(XPROP_BAD_FILE) $(XPROP_DIR)/bad/$(XPROP_BAD_FILE) | grep -c '^>'); \
	  [ "$$changed" -eq 1 ] || { echo "the reset to remove was found $$changed times in $(XPROP_BAD_FILE)"; exit 1; }
	@$(call xprop,bad,$(addprefix $(XPROP_DIR)/bad/,$(RTL_FILES)),$(RTL_DEFINES)); \
	  if [ $$status -ne 0 ] && grep -q '^FAIL irq unknown' $(XPROP_DIR)/bad.log; then \
	    echo "RTL without the interrupt reset rejected"; \
	  else \
	    echo "RTL without the interrupt reset not rejected (exit $$status)"; exit 1; \
	  fi

# SLVT share of the placed cells, the specification's limit
SLVT_SHARE_MAX ?= 25
DEF ?= $(FINAL_DEF)
define vt_share
mkdir -p $(CHECKS_DIR); \
VT_DEF=$(1) SLVT_SHARE_MAX=$(SLVT_SHARE_MAX) $(OPENROAD_SCRIPT) scripts/vt_share.tcl > $(CHECKS_DIR)/$(2).txt 2>&1; \
status=$$?; \
grep -Ev '^\[(INFO|WARNING)' $(CHECKS_DIR)/$(2).txt
endef

VT_NAME ?= vt_share
vt-share:
	@$(call vt_share,$(DEF),$(VT_NAME)); exit $$status

vt-share-bad:
	@$(call vt_share,tests/cases/vt_share_bad.def,vt_share_bad); \
	  if [ $$status -eq 1 ] && grep -q '^FAIL SLVT share' $(CHECKS_DIR)/vt_share_bad.txt; then \
	    echo "SLVT share above the limit rejected"; \
	  else \
	    echo "SLVT share above the limit not rejected (exit $$status)"; exit 1; \
	  fi

# The levels' layouts must come out of every later build byte for byte. Their digests, taken from the build
# of run r2, for the metal revision of run r3, for the final and low-power revisions of run r4 and for the
# parity derivative of run r5, are written by make released-digests.
RELEASED_DIGESTS = runs/released-layouts.sha256
RELEASED_LAYOUTS = build/pnr/final.def build/pnr/results/10_finish.odb build/metal1/pnr/final.def \
  build/metal1/pnr/results/11_metal1.odb build/final/pnr/final.def build/final/pnr/results/10_finish.odb \
  build/fast/pnr/final.def build/fast/pnr/results/10_finish.odb build/compact/pnr/final.def \
  build/compact/pnr/results/10_finish.odb build/lp/pnr/final.def build/lp/pnr/results/10_finish.odb \
  build/parity/pnr/final.def build/parity/pnr/results/10_finish.odb
.PHONY: released-digests check-released check-released-bad
released-digests:
	{ echo "# generated by make released-digests: layouts of dpd, dpd_metal1, dpd_final, dpd_fast, dpd_compact, dpd_lp and dpd_parity"; \
	  sha256sum $(RELEASED_LAYOUTS); } > $(RELEASED_DIGESTS)

check-released:
	sha256sum --check --strict $(RELEASED_DIGESTS)

# a digest with one digit changed must fail
check-released-bad:
	@mkdir -p $(CHECKS_DIR)
	@awk 'NR == 2 { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } 1' $(RELEASED_DIGESTS) \
	  > $(CHECKS_DIR)/released_bad.sha256
	@if sha256sum --check --strict $(CHECKS_DIR)/released_bad.sha256 > $(CHECKS_DIR)/released_bad.txt 2>&1; then \
	  echo "changed digest not rejected"; exit 1; \
	else \
	  grep -m 1 FAILED $(CHECKS_DIR)/released_bad.txt; echo "changed digest rejected"; \
	fi
