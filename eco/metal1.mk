# metal revision: the frozen base sources with the CAUSE clear patched in
METAL1_MK := $(lastword $(MAKEFILE_LIST))
METAL1_SOURCE_BASE ?= .
METAL1_DIR ?= build/metal1
METAL1_SRC = $(METAL1_DIR)/src
METAL1_PATCH ?= eco/dpd_metal1.patch
METAL1_FOLDERS = rtl model tb tests design.json
METAL1_TESTS ?= workload gaps fullrate freeze registers resets fullscale ends vectors cause_clear
METAL1_DESIGN = $(METAL1_SRC)/design_metal1.json

.PHONY: metal1-sources metal1-sources-bad metal1-model metal1-bench metal1-design metal1-synth metal1-patch

# the patch is tried first, so a tree it does not fit is never left half patched
metal1-sources: $(METAL1_PATCH)
	rm -rf $(METAL1_SRC)
	mkdir -p $(METAL1_SRC)
	cd $(METAL1_SOURCE_BASE) && cp -a $(METAL1_FOLDERS) $(abspath $(METAL1_SRC))/
	find $(METAL1_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@patch -p1 -d $(METAL1_SRC) --dry-run --batch --forward --fuzz=0 < $(METAL1_PATCH) > $(METAL1_DIR)/patch.log 2>&1 \
	  || { cat $(METAL1_DIR)/patch.log; rm -rf $(METAL1_SRC); echo "$(METAL1_PATCH) does not apply cleanly"; exit 1; }
	patch -p1 -d $(METAL1_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $(METAL1_PATCH)

# a base whose sequencer differs in one line of the patch's context must be refused
METAL1_BAD_BASE = $(METAL1_DIR)/bad_sources/base
metal1-sources-bad:
	rm -rf $(METAL1_DIR)/bad_sources
	mkdir -p $(METAL1_BAD_BASE)
	cp -a $(METAL1_FOLDERS) $(METAL1_BAD_BASE)/
	sed -i "s/rounds <= 16'd0;/rounds <= 16'd1;/" $(METAL1_BAD_BASE)/rtl/dpd_seq.sv
	grep -q "rounds <= 16'd1;" $(METAL1_BAD_BASE)/rtl/dpd_seq.sv
	@if $(MAKE) --no-print-directory -f $(METAL1_MK) metal1-sources METAL1_SOURCE_BASE=$(METAL1_BAD_BASE) \
	  METAL1_DIR=$(METAL1_DIR)/bad_sources METAL1_PATCH=$(abspath $(METAL1_PATCH)) > $(METAL1_DIR)/bad_sources/run.log 2>&1; then \
	  echo "patch applied to a base it does not fit"; exit 1; \
	elif [ -e $(METAL1_DIR)/bad_sources/src ]; then \
	  echo "a refused patch left $(METAL1_DIR)/bad_sources/src behind"; exit 1; \
	else \
	  grep -m 1 'does not apply cleanly' $(METAL1_DIR)/bad_sources/run.log; \
	fi

metal1-model: metal1-sources
	cd $(METAL1_SRC) && python3 tests/test_model.py
	cd $(METAL1_SRC) && python3 -m model.gen_cases --check

# the testbench runs, from the metal sources and their vectors
metal1-bench: metal1-sources
	$(MAKE) --no-print-directory -C $(METAL1_SRC) -I $(CURDIR) -f $(CURDIR)/tools/tools.mk \
	  BENCH_DIR=$(abspath $(METAL1_DIR))/bench BENCH_TESTS='$(METAL1_TESTS)' bench

# design description with paths from the repository's root, for signoff/dpd_metal1.toml
metal1-design:
	python3 eco/revision_design.py $(METAL1_SRC) $(METAL1_DESIGN)

metal1-synth: metal1-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(METAL1_DIR)/synth \
	  SYNTH_FILES="$$(cd $(METAL1_SRC) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
	  | tr ' ' '\n' | sed 's|^|$(METAL1_SRC)/|' | tr '\n' ' ')"

# eco/dpd_metal1.patch is generated: copy build/metal1/src to METAL1_EDIT, edit the copy, then make
# metal1-patch writes the patch again as its difference from the base
METAL1_EDIT ?= $(METAL1_DIR)/edit
metal1-patch:
	test -d $(METAL1_EDIT)/rtl
	rm -rf $(METAL1_DIR)/diff
	mkdir -p $(METAL1_DIR)/diff/base_src $(METAL1_DIR)/diff/metal1_src
	cp -a $(METAL1_FOLDERS) $(METAL1_DIR)/diff/base_src/
	cd $(METAL1_EDIT) && cp -a $(METAL1_FOLDERS) $(abspath $(METAL1_DIR))/diff/metal1_src/
	cd $(METAL1_DIR)/diff && diff -ruN -x __pycache__ base_src metal1_src > $(CURDIR)/$(METAL1_PATCH); test $$? -eq 1
