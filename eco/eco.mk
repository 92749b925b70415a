# final revision: the frozen base sources with the metal revision's change and the whitening filter patched in
ECO_MK := $(lastword $(MAKEFILE_LIST))
FINAL_BASE ?= .
FINAL_DIR ?= build/final
FINAL_SRC = $(FINAL_DIR)/src
FINAL_PATCHES ?= eco/dpd_metal1.patch eco/dpd_final.patch
FINAL_FOLDERS = rtl model tb tests design.json
FINAL_TESTS ?= workload gaps fullrate freeze,cause_clear registers resets fullscale ends vectors whiten_unit whiten_full \
  whiten_control

.PHONY: final-sources final-sources-bad final-model final-bench final-synth

# Each patch is tried before it is applied, on the tree that the patches before it made, and a patch that does
# not fit removes the tree, so no half-patched tree is left. eco/dpd_final.patch is the difference of the final
# sources from the metal revision's (build/metal1/src).
final-sources: $(FINAL_PATCHES)
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)
	cd $(FINAL_BASE) && cp -a $(FINAL_FOLDERS) $(abspath $(FINAL_SRC))/
	find $(FINAL_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(FINAL_PATCHES); do \
	  patch -p1 -d $(FINAL_SRC) --dry-run --batch --forward --fuzz=0 < $$patch > $(FINAL_DIR)/patch.log 2>&1 \
	    || { cat $(FINAL_DIR)/patch.log; rm -rf $(FINAL_SRC); echo "$$patch does not apply cleanly"; exit 1; }; \
	  echo "patch -p1 -d $(FINAL_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch"; \
	  patch -p1 -d $(FINAL_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	    || { rm -rf $(FINAL_SRC); exit 1; }; \
	done

# a base whose engine differs in one line of the patch's context must be refused
BAD_BASE = $(FINAL_DIR)/bad/base
final-sources-bad:
	rm -rf $(FINAL_DIR)/bad
	mkdir -p $(BAD_BASE)
	cp -a $(FINAL_FOLDERS) $(BAD_BASE)/
	sed -i 's/residue_delay <= {residue_delay\[0\], residue};/residue_delay <= {residue, residue_delay[1]};/' \
	  $(BAD_BASE)/rtl/dpd_adapt.sv
	grep -q 'residue_delay <= {residue, residue_delay\[1\]};' $(BAD_BASE)/rtl/dpd_adapt.sv
	@if $(MAKE) --no-print-directory -f $(ECO_MK) final-sources FINAL_BASE=$(BAD_BASE) FINAL_DIR=$(FINAL_DIR)/bad \
	  FINAL_PATCHES='$(abspath $(FINAL_PATCHES))' > $(FINAL_DIR)/bad/run.log 2>&1; then \
	  echo "patch applied to a base it does not fit"; exit 1; \
	elif [ -e $(FINAL_DIR)/bad/src ]; then \
	  echo "a refused patch left $(FINAL_DIR)/bad/src behind"; exit 1; \
	else \
	  grep -m 1 'does not apply cleanly' $(FINAL_DIR)/bad/run.log; \
	fi

final-model: final-sources
	cd $(FINAL_SRC) && python3 tests/test_model.py
	cd $(FINAL_SRC) && python3 -m model.gen_cases --check

# the existing testbench runs, from the final sources and their vectors
final-bench: final-sources
	$(MAKE) --no-print-directory -C $(FINAL_SRC) -I $(CURDIR) -f $(CURDIR)/tools/tools.mk \
	  BENCH_DIR=$(abspath $(FINAL_DIR))/bench BENCH_TESTS='$(FINAL_TESTS)' bench

final-synth: final-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(FINAL_DIR)/synth \
	  SYNTH_FILES="$$(cd $(FINAL_SRC) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
	  | tr ' ' '\n' | sed 's|^|$(FINAL_SRC)/|' | tr '\n' ' ')"
