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
