# parity derivative dpd_parity: the low-power revision with odd parity on every SRAM word
PARITY_DIR ?= build/parity
PARITY_SRC = $(PARITY_DIR)/src
PARITY_PATCH = eco/dpd_parity.patch
PARITY_PATCHES ?= $(LP_PATCHES) $(PARITY_PATCH)
PARITY_LP_DIR = $(PARITY_DIR)/lp
PARITY_LP_SRC = $(PARITY_LP_DIR)/src
PARITY_DESIGN = $(PARITY_SRC)/design_parity.json

.PHONY: parity-sources parity-lp-sources parity-design parity-same-rtl parity-bench parity-synth

parity-sources:
	$(MAKE) --no-print-directory final-sources FINAL_DIR=$(PARITY_DIR) FINAL_PATCHES='$(PARITY_PATCHES)'

# the low-power revision's tree, as the reference of the check below
parity-lp-sources:
	$(MAKE) --no-print-directory final-sources FINAL_DIR=$(PARITY_LP_DIR) FINAL_PATCHES='$(LP_PATCHES)'

# The targets below take the derivative's tree as parity-sources left it, so that the design description
# made in it since is kept.
PARITY_TREE_MADE = test -d $(PARITY_SRC)/rtl || { echo "no derivative sources in $(PARITY_SRC): make parity-sources first"; exit 1; }

parity-design:
	@$(PARITY_TREE_MADE)
	python3 eco/revision_design.py $(PARITY_SRC) $(PARITY_DESIGN) FINAL_CASES='"{source}/tests/cases/final/"'

parity-bench:
	@$(PARITY_TREE_MADE)
	$(MAKE) --no-print-directory -C $(PARITY_SRC) -I $(CURDIR) -f $(CURDIR)/tools/tools.mk \
	  BENCH_DIR=$(abspath $(PARITY_DIR))/bench BENCH_TESTS='$(FINAL_TESTS)' bench

# The derivative's source folders differ from the low-power revision's in exactly the files that its patch
# names. A file that the patch adds counts as named, and its own line in the comparison as changed.
parity-same-rtl: parity-lp-sources
	@$(PARITY_TREE_MADE)
	@rm -f $(PARITY_DIR)/same_rtl.txt; \
	  for folder in $(FINAL_FOLDERS); do \
	    diff -rq -x __pycache__ $(PARITY_LP_SRC)/$$folder $(PARITY_SRC)/$$folder \
	      >> $(PARITY_DIR)/same_rtl.txt; \
	    [ $$? -le 1 ] || { cat $(PARITY_DIR)/same_rtl.txt; echo "$$folder not compared"; exit 1; }; \
	  done
	@named=$$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(PARITY_PATCH) | sort); \
	  changed=$$( { sed -n 's|^Files $(PARITY_LP_SRC)/\([^ ]*\) and .* differ$$|\1|p' $(PARITY_DIR)/same_rtl.txt; \
	    sed -n 's|^Only in $(PARITY_SRC)/\([^:]*\): \(.*\)$$|\1/\2|p' $(PARITY_DIR)/same_rtl.txt; } | sort); \
	  [ -n "$$named" ] || { echo "no file named in $(PARITY_PATCH)"; exit 1; }; \
	  if grep -q '^Only in $(PARITY_LP_SRC)' $(PARITY_DIR)/same_rtl.txt; then \
	    grep '^Only in $(PARITY_LP_SRC)' $(PARITY_DIR)/same_rtl.txt; echo "files removed against the low-power revision"; exit 1; \
	  elif [ "$$changed" != "$$named" ]; then \
	    echo "changed:" $$changed; echo "named in $(PARITY_PATCH):" $$named; \
	    echo "the tree differs from the low-power revision's outside $(PARITY_PATCH)"; exit 1; \
	  else \
	    echo "only" $$named "differ from the low-power revision"; \
	  fi

# the 34-bit capture macro in place of the 32-bit one, and the table parity files
PARITY_SYNTH_MACROS = fakeram7_256x34 fakeregfile_128x64 fakeregfile_32x46

parity-synth:
	@$(PARITY_TREE_MADE)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(PARITY_DIR)/synth SYNTH_MACROS='$(PARITY_SYNTH_MACROS)' \
	  SYNTH_FILES="$$(cd $(PARITY_SRC) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
	  | tr ' ' '\n' | sed 's|^|$(PARITY_SRC)/|' | tr '\n' ' ')"
