# aborts in UPDATE of pairs 1 to 3, one run per cause: each table must hold a prefix of its own updates
ABORT_DIR ?= build/abort
ABORT_TESTS = frz abort limit
ABORT_SOURCES = python3 -c 'import json; d = json.load(open("design.json")); \
  print(" ".join(d["files"] + [name for name in d["bench"]["files"] if name.startswith("tb/macros/")]))'

# $(1) source tree, $(2) bench folder
define abort_bench
$(MAKE) --no-print-directory -C $(1) -I $(CURDIR) -f $(CURDIR)/tools/tools.mk \
  BENCH_DIR=$(abspath $(2)) BENCH_TOP=dpd_abort_tb BENCH_TESTS='$(ABORT_TESTS)' \
  BENCH_SOURCES="$$(cd $(1) && $(ABORT_SOURCES)) tb/dpd_abort_tb.sv"
endef

.PHONY: abort-tests abort-tests-bad
abort-tests:
	$(call abort_bench,$(CURDIR),$(ABORT_DIR)/tests) bench

# the base with the engine's pair select no longer gated by the restore cycle must break the table rule in
# every run
ABORT_BAD_DIR = $(ABORT_DIR)/bad
abort-tests-bad:
	rm -rf $(ABORT_BAD_DIR)
	mkdir -p $(ABORT_BAD_DIR)/src
	cp -a design.json rtl tb $(ABORT_BAD_DIR)/src/
	patch -p1 -d $(ABORT_BAD_DIR)/src --batch --forward --fuzz=0 --no-backup-if-mismatch < tests/cases/abort_restore_bad.patch
	@$(call abort_bench,$(ABORT_BAD_DIR)/src,$(ABORT_BAD_DIR)/tests) -k bench > $(ABORT_BAD_DIR)/run.log 2>&1 || true
	@for test in $(ABORT_TESTS); do \
	  log=$(ABORT_BAD_DIR)/tests/$$test.log; \
	  [ -f $$log ] || { echo "$$test: no log"; exit 1; }; \
	  tail -n 1 $$log | grep -q '^BENCH FAIL' || { echo "$$test: not failed"; tail -n 3 $$log; exit 1; }; \
	  grep -m 1 'FAIL table rule: ' $$log || { echo "$$test: failed without breaking the table rule"; tail -n 3 $$log; exit 1; }; \
	done
	@echo "pair select without the restore gate rejected"
