CELL_KINDS_DIR ?= build/cells
CELL_KINDS_LEVELS ?= dpd dpd_fast
CELL_KINDS_BAD_DIR = $(CELL_KINDS_DIR)/bad

# synthesized netlist and layout of each level, the compact derivative with the metal revision's netlist
CELL_NETLIST_dpd = $(SYNTH_DIR)/dpd_synth.v
CELL_DEF_dpd = $(FINAL_DEF)
CELL_NETLIST_dpd_fast = $(FAST_NETLIST_SYNTH)
CELL_DEF_dpd_fast = $(FAST_DEF)
CELL_NETLIST_dpd_compact = $(COMPACT_NETLIST_SYNTH)
CELL_DEF_dpd_compact = $(COMPACT_DEF)

.PHONY: cell-kinds cell-kinds-bad

# The counts must also match the synth_cells and placed_cells of the level's sign-off report.
define cell_kinds
$(if $(CELL_DEF_$(1)),,$(error no layout of level $(1) for cell-kinds))
@rm -f $(CELL_KINDS_DIR)/$(1).rst $(CELL_KINDS_DIR)/$(1).tsv
python3 scripts/cell_kinds.py $(CELL_NETLIST_$(1)) $(CELL_DEF_$(1)) $(CELL_KINDS_DIR)/$(1).rst \
  --report build/signoff/$(1)/report.json

endef

cell-kinds:
	@mkdir -p $(CELL_KINDS_DIR)
	$(foreach level,$(CELL_KINDS_LEVELS),$(call cell_kinds,$(level)))

# the script must refuse a layout whose COMPONENTS section has lost its END line, and write nothing
cell-kinds-bad:
	@rm -rf $(CELL_KINDS_BAD_DIR); mkdir -p $(CELL_KINDS_BAD_DIR)
	@python3 scripts/cell_kinds.py tests/cases/cell_kinds_bad/netlist.v tests/cases/cell_kinds_bad/layout.def \
	  $(CELL_KINDS_BAD_DIR)/cells.rst > $(CELL_KINDS_BAD_DIR)/run.txt 2>&1; status=$$?; \
	  cat $(CELL_KINDS_BAD_DIR)/run.txt; \
	  if [ $$status -eq 1 ] && [ ! -e $(CELL_KINDS_BAD_DIR)/cells.rst ] \
	    && grep -q '^cell_kinds: .*/layout.def:12: PINS begins inside the COMPONENTS section of line 5' \
	      $(CELL_KINDS_BAD_DIR)/run.txt; then \
	    echo "components without their END line rejected"; \
	  else \
	    echo "components without their END line not rejected (exit $$status)"; exit 1; \
	  fi
