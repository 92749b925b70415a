PATHS_RUN ?= build/signoff/dpd
PATHS_OUT ?= build/paths/worst_paths.rst
PATHS_BAD_DIR = build/paths/bad

.PHONY: worst-paths worst-paths-bad

worst-paths:
	@rm -f $(PATHS_OUT)
	python3 scripts/worst_paths.py $(PATHS_RUN) $(PATHS_OUT)
	@echo "wrote $(PATHS_OUT)"

# the script must reject a run whose func SS slack line has lost the tab after its slack, and write nothing
worst-paths-bad:
	@rm -rf $(PATHS_BAD_DIR); mkdir -p $(PATHS_BAD_DIR)
	@python3 scripts/worst_paths.py tests/cases/worst_paths_bad $(PATHS_BAD_DIR)/worst_paths.rst \
	  > $(PATHS_BAD_DIR)/run.txt 2>&1; status=$$?; \
	  cat $(PATHS_BAD_DIR)/run.txt; \
	  if [ $$status -eq 1 ] && [ ! -e $(PATHS_BAD_DIR)/worst_paths.rst ] \
	    && grep -q '^worst_paths: .*/func/SS/sta.tsv:4: cannot parse slack line' $(PATHS_BAD_DIR)/run.txt; then \
	    echo "damaged slack line rejected"; \
	  else \
	    echo "damaged slack line not rejected (exit $$status)"; exit 1; \
	  fi

# the base's layout timed with the speed grade's constraints, placed and routed, by path class
GRADE_SDC ?= constraints/dpd_fast_func.sdc
GRADE_DIR ?= build/grade
GRADE_LAYOUT = $(RESULTS_DIR)/.
.PHONY: grade-report grade-classes-bad
define grade_paths
GRADE_DEF=$(1) GRADE_SPEF=$(2) SDC_FILE=$(GRADE_SDC) GRADE_SLACK_PS=1e9 GRADE_OUT=$(GRADE_DIR)/$(3).tsv \
  openroad -threads $(TOOL_THREADS) -no_init -no_splash -exit scripts/grade_paths.tcl > $(GRADE_DIR)/$(3).log 2>&1 \
  || { tail -n 20 $(GRADE_DIR)/$(3).log; exit 1; }
endef
grade-report:
	@mkdir -p $(GRADE_DIR)
	$(call grade_paths,$(GRADE_LAYOUT)/6_detail.def,,base_placed)
	$(call grade_paths,$(GRADE_LAYOUT)/9_eco.def,$(GRADE_LAYOUT)/9_eco.spef,base_routed)
	python3 scripts/path_classes.py $(GRADE_DIR)/base_placed.tsv $(GRADE_DIR)/base_routed.tsv | tee $(GRADE_DIR)/classes.txt

# the class count must refuse a list whose end line is missing
grade-classes-bad:
	@python3 scripts/path_classes.py tests/cases/grade_paths_bad.tsv > $(GRADE_DIR).bad.txt 2>&1; status=$$?; \
	  cat $(GRADE_DIR).bad.txt; \
	  if [ $$status -ne 0 ] && grep -q 'no end line, so the list is incomplete' $(GRADE_DIR).bad.txt; then \
	    echo "list without its end line rejected"; \
	  else \
	    echo "list without its end line not rejected (exit $$status)"; exit 1; \
	  fi
