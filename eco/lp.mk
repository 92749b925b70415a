# low-power revision dpd_lp: the final revision with each capture RAM's clock gated by its enable and each
# glitch table's write clock gated by its write enable
LP_DIR ?= build/lp
LP_SRC = $(LP_DIR)/src
LP_PATCH = eco/dpd_lp.patch
LP_PATCHES ?= eco/dpd_metal1.patch eco/dpd_final.patch $(LP_PATCH)
LP_FINAL_DIR = $(LP_DIR)/final
LP_FINAL_SRC = $(LP_FINAL_DIR)/src

.PHONY: lp-sources lp-final-sources lp-bench lp-same-rtl lp-proof-sources prove-lp prove-lp-bad

lp-sources:
	$(MAKE) --no-print-directory final-sources FINAL_DIR=$(LP_DIR) FINAL_PATCHES='$(LP_PATCHES)'

# the final revision's tree, as the reference of the checks below
lp-final-sources:
	$(MAKE) --no-print-directory final-sources FINAL_DIR=$(LP_FINAL_DIR) \
	  FINAL_PATCHES='eco/dpd_metal1.patch eco/dpd_final.patch'

# The checks below take the revision's tree as lp-sources left it, so that the design description made
# in it since is kept.
LP_HAVE_SOURCES = test -d $(LP_SRC)/rtl || { echo "no revision sources in $(LP_SRC): make lp-sources first"; exit 1; }

lp-bench:
	@$(LP_HAVE_SOURCES)
	$(MAKE) --no-print-directory -C $(LP_SRC) -I $(CURDIR) -f $(CURDIR)/tools/tools.mk \
	  BENCH_DIR=$(abspath $(LP_DIR))/bench BENCH_TESTS='$(FINAL_TESTS)' bench

# the revision's source folders differ from the final revision's in exactly the files that its patch names
lp-same-rtl: lp-final-sources
	@$(LP_HAVE_SOURCES)
	@rm -f $(LP_DIR)/same_rtl.txt; \
	  for folder in $(FINAL_FOLDERS); do \
	    diff -rq -x __pycache__ $(LP_FINAL_SRC)/$$folder $(LP_SRC)/$$folder >> $(LP_DIR)/same_rtl.txt; \
	    [ $$? -le 1 ] || { cat $(LP_DIR)/same_rtl.txt; echo "$$folder not compared"; exit 1; }; \
	  done
	@named=$$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(LP_PATCH) | sort); \
	  changed=$$(sed -n 's|^Files $(LP_FINAL_SRC)/\([^ ]*\) and .* differ$$|\1|p' $(LP_DIR)/same_rtl.txt | sort); \
	  [ -n "$$named" ] || { echo "no file named in $(LP_PATCH)"; exit 1; }; \
	  if grep -v '^Files .* differ$$' $(LP_DIR)/same_rtl.txt; then \
	    echo "files added or removed against the final revision"; exit 1; \
	  elif [ "$$changed" != "$$named" ]; then \
	    echo "changed:" $$changed; echo "named in $(LP_PATCH):" $$named; \
	    echo "the tree differs from the final revision's outside $(LP_PATCH)"; exit 1; \
	  else \
	    echo "only" $$named "differ from the final revision"; \
	  fi

# proof of the RAM wrappers against the final revision's, with the wrappers of both trees renamed so that
# one harness holds both
LP_PROOF_DIR = $(FORMAL_DIR)/lp
LP_PROOF_SRC = $(LP_PROOF_DIR)/src
LP_SBY = tests/formal/lp_rams.sby

lp-proof-sources: lp-final-sources
	@$(LP_HAVE_SOURCES)
	rm -rf $(LP_PROOF_SRC)
	mkdir -p $(LP_PROOF_SRC)/broken
	@for ram in capture_ram table_ram; do \
	  sed "s/^module dpd_$$ram (/module dpd_$${ram}_final (/" $(LP_FINAL_SRC)/rtl/dpd_$$ram.sv \
	    > $(LP_PROOF_SRC)/dpd_$${ram}_final.sv; \
	  sed "s/^module dpd_$$ram (/module dpd_$${ram}_lp (/" $(LP_SRC)/rtl/dpd_$$ram.sv \
	    > $(LP_PROOF_SRC)/dpd_$${ram}_lp.sv; \
	  for copy in final:$(LP_FINAL_SRC) lp:$(LP_SRC); do \
	    changed=$$(diff $${copy#*:}/rtl/dpd_$$ram.sv $(LP_PROOF_SRC)/dpd_$${ram}_$${copy%%:*}.sv | grep -c '^>'); \
	    [ "$$changed" -eq 1 ] || { echo "dpd_$$ram renamed on $$changed lines in $${copy#*:}"; exit 1; }; \
	  done; \
	done
	cp $(LP_SRC)/rtl/dpd_clock_gate.sv $(LP_PROOF_SRC)/
	sed 's/^\( *\.enable *\)(enable),$$/\1(write),/' $(LP_PROOF_SRC)/dpd_capture_ram_lp.sv \
	  > $(LP_PROOF_SRC)/broken/dpd_capture_ram_lp.sv
	sed 's/^\( *\.enable *\)(wr_en),$$/\1(rd_en),/' $(LP_PROOF_SRC)/dpd_table_ram_lp.sv \
	  > $(LP_PROOF_SRC)/broken/dpd_table_ram_lp.sv
	@for ram in capture_ram table_ram; do \
	  changed=$$(diff $(LP_PROOF_SRC)/dpd_$${ram}_lp.sv $(LP_PROOF_SRC)/broken/dpd_$${ram}_lp.sv | grep -c '^>'); \
	  [ "$$changed" -eq 1 ] || { echo "the gate enable to break was found $$changed times in dpd_$$ram"; exit 1; }; \
	done

# one task of the proof: $(1) task. sby finds the renamed wrappers through LP_PROOF_SOURCES.
define lp_proof
LP_PROOF_SOURCES=$(abspath $(LP_PROOF_SRC)) timeout $(FORMAL_LIMIT) \
  sby -f -j $(FORMAL_JOBS) -d $(LP_PROOF_DIR)/$(1) $(LP_SBY) $(1) > $(LP_PROOF_DIR)/$(1).log 2>&1; \
status=$$?; \
grep -E 'summary: (engine_0|counterexample|  failed|successful)|DONE|ERROR' $(LP_PROOF_DIR)/$(1).log
endef

prove-lp: lp-proof-sources
	@$(call lp_proof,capture); \
	  if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(LP_PROOF_DIR)/capture.log; then \
	    echo "gated capture RAM proved equal to the final revision's"; \
	  else \
	    echo "gated capture RAM not proved (exit $$status)"; exit 1; \
	  fi
	@$(call lp_proof,table); \
	  if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(LP_PROOF_DIR)/table.log; then \
	    echo "gated table RAM proved equal to the final revision's"; \
	  else \
	    echo "gated table RAM not proved (exit $$status)"; exit 1; \
	  fi

# A capture RAM gated with its write misses every read, and a table gated with its read enable misses the
# writes made while no read is enabled.
prove-lp-bad: lp-proof-sources
	@$(call lp_proof,capture_bad); \
	  if [ $$status -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' $(LP_PROOF_DIR)/capture_bad.log \
	    && grep -A1 'counterexample trace \[basecase\]' $(LP_PROOF_DIR)/capture_bad.log \
	      | grep -q 'failed assertion lp_capture_ram_check\..*rdata_equal ' \
	    && [ -f $(LP_PROOF_DIR)/capture_bad/engine_0/trace.vcd ]; then \
	    echo "capture RAM gated with its write rejected"; \
	  else \
	    echo "capture RAM gated with its write not rejected (exit $$status)"; exit 1; \
	  fi
	@$(call lp_proof,table_bad); \
	  if [ $$status -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' $(LP_PROOF_DIR)/table_bad.log \
	    && grep -A1 'counterexample trace \[basecase\]' $(LP_PROOF_DIR)/table_bad.log \
	      | grep -q 'failed assertion lp_table_ram_check\..*word_equal ' \
	    && [ -f $(LP_PROOF_DIR)/table_bad/engine_0/trace.vcd ]; then \
	    echo "table write clock gated with the read enable rejected"; \
	  else \
	    echo "table write clock gated with the read enable not rejected (exit $$status)"; exit 1; \
	  fi
