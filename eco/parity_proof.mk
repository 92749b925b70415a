# proof of the parity derivative's RAM wrappers against the low-power revision's, and of their parity checks,
# with the wrappers of both trees renamed so that one harness holds both
PARITY_PROOF_TREE ?= $(or $(PARITY_SRC),build/parity/src)
PARITY_PROOF_DIR ?= $(FORMAL_DIR)/parity
PARITY_PROOF_SRC = $(PARITY_PROOF_DIR)/src
PARITY_SBY = tests/formal/parity_rams.sby
PARITY_PROOF_TASKS = capture_equal capture_error table_equal table_error
PARITY_HAVE_SOURCES = test -d $(PARITY_PROOF_TREE)/rtl \
  || { echo "no derivative sources in $(PARITY_PROOF_TREE): make parity-sources first"; exit 1; }

# Each broken copy changes exactly one line of the derivative's wrapper. The capture RAM gated with its write
# misses every read, and the table gated with its read enable misses the writes made while no read is enabled.
# The other copies drop the inversion of an odd parity bit, write the table's parity bits whatever the write
# mask, or leave parity bits as they are when inject is set. An inverted parity bit, or one written whatever
# the mask, fails both a clean and an injected read, and the solver names either.
PARITY_BREAK_capture_gate = s/^\( *\.enable *\)(enable),$$/\1(write),/
PARITY_BREAK_table_gate = /u_write_gate (/,/);/s/^\( *\.enable *\)(wr_en),$$/\1(rd_en),/
PARITY_BREAK_capture_inverted = s/^\( *assign wparity\[0\] = \)~^/\1^/
PARITY_BREAK_table_inverted = s/= ~^wr_data\[/= ^wr_data[/
PARITY_BREAK_table_mask = s/^\( *parity_wmask\[.*\] = \)wr_mask\[16 \* field\];$$/\1wr_en;/
PARITY_BREAK_capture_inject = s/^\( *\.wd_in *\)({wparity, wdata}),$$/\1({~^wdata[31:16], ~^wdata[15:0], wdata}),/
PARITY_BREAK_table_inject = s/^\( *wparity\[field\] = ~^wr_data\[16 \* field +: 16\]\) ^ inject;$$/\1;/

# $(1) broken copy, $(2) wrapper
define parity_break
mkdir -p $(PARITY_PROOF_SRC)/broken/$(1)
sed '$(PARITY_BREAK_$(1))' $(PARITY_PROOF_SRC)/dpd_$(2)_parity.sv > $(PARITY_PROOF_SRC)/broken/$(1)/dpd_$(2)_parity.sv
@changed=$$(diff $(PARITY_PROOF_SRC)/dpd_$(2)_parity.sv $(PARITY_PROOF_SRC)/broken/$(1)/dpd_$(2)_parity.sv | grep -c '^>'); \
  [ "$$changed" -eq 1 ] || { echo "the line to break for $(1) was found $$changed times in dpd_$(2)"; exit 1; }
endef

.PHONY: parity-proof-sources prove-parity prove-parity-bad

parity-proof-sources:
	@$(LP_HAVE_SOURCES)
	@$(PARITY_HAVE_SOURCES)
	rm -rf $(PARITY_PROOF_SRC)
	mkdir -p $(PARITY_PROOF_SRC)
	@for ram in capture_ram table_ram; do \
	  for copy in lp:$(LP_SRC) parity:$(PARITY_PROOF_TREE); do \
	    revision=$${copy%%:*}; tree=$${copy#*:}; \
	    sed "s/^module dpd_$$ram (/module dpd_$${ram}_$$revision (/" $$tree/rtl/dpd_$$ram.sv \
	      > $(PARITY_PROOF_SRC)/dpd_$${ram}_$$revision.sv; \
	    changed=$$(diff $$tree/rtl/dpd_$$ram.sv $(PARITY_PROOF_SRC)/dpd_$${ram}_$$revision.sv | grep -c '^>'); \
	    [ "$$changed" -eq 1 ] || { echo "dpd_$$ram renamed on $$changed lines in $$tree"; exit 1; }; \
	  done; \
	done
	@cmp $(LP_SRC)/rtl/dpd_clock_gate.sv $(PARITY_PROOF_TREE)/rtl/dpd_clock_gate.sv \
	  || { echo "the clock gates of the two trees differ, so one harness cannot hold both wrappers"; exit 1; }
	cp $(PARITY_PROOF_TREE)/rtl/dpd_clock_gate.sv $(PARITY_PROOF_SRC)/
	$(call parity_break,capture_gate,capture_ram)
	$(call parity_break,table_gate,table_ram)
	$(call parity_break,capture_inverted,capture_ram)
	$(call parity_break,table_inverted,table_ram)
	$(call parity_break,table_mask,table_ram)
	$(call parity_break,capture_inject,capture_ram)
	$(call parity_break,table_inject,table_ram)

# one task of the proof: $(1) task. sby finds the renamed wrappers through PARITY_PROOF_SOURCES.
define parity_proof
PARITY_PROOF_SOURCES=$(abspath $(PARITY_PROOF_SRC)) timeout $(FORMAL_LIMIT) \
  sby -f -j $(FORMAL_JOBS) -d $(PARITY_PROOF_DIR)/$(1) $(PARITY_SBY) $(1) > $(PARITY_PROOF_DIR)/$(1).log 2>&1; \
status=$$?; \
grep -E 'summary: (Elapsed clock|engine_0|counterexample|  failed|successful)|DONE|ERROR' $(PARITY_PROOF_DIR)/$(1).log
endef

# Every task runs even when one before it failed. The equal tasks compare the data outputs with the
# low-power revision's. The error tasks prove that a word written with inject low reads without an error,
# one written with inject high with one, and that no error is reported without a read.
prove-parity: parity-proof-sources
	@failed=0; \
	  for task in $(PARITY_PROOF_TASKS); do \
	    $(call parity_proof,$$task); \
	    if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(PARITY_PROOF_DIR)/$$task.log; then \
	      echo "$$task proved"; \
	    else \
	      echo "$$task not proved (exit $$status)"; failed=1; \
	    fi; \
	  done; \
	  exit $$failed

# $(1) task, $(2) assertion its basecase must fail, $(3) what the copy breaks
define parity_bad
$(call parity_proof,$(1)); \
if [ $$status -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' $(PARITY_PROOF_DIR)/$(1).log \
  && grep -A1 'counterexample trace \[basecase\]' $(PARITY_PROOF_DIR)/$(1).log | grep -Eq 'failed assertion $(2) ' \
  && [ -f $(PARITY_PROOF_DIR)/$(1)/engine_0/trace.vcd ]; then \
  echo "$(3) rejected"; \
else \
  echo "$(3) not rejected (exit $$status)"; failed=1; \
fi
endef

prove-parity-bad: parity-proof-sources
	@failed=0; \
	  $(call parity_bad,capture_equal_bad,parity_capture_ram_equal\..*rdata_equal,capture RAM gated with its write); \
	  $(call parity_bad,capture_inverted_bad,parity_capture_ram_error\..*(read_no_error|injected_error),capture parity without its inversion); \
	  $(call parity_bad,table_equal_bad,parity_table_ram_equal\..*rd_data_equal,table write clock gated with the read enable); \
	  $(call parity_bad,table_inverted_bad,parity_table_ram_error\..*(read_no_error|injected_error),table parity without its inversion); \
	  $(call parity_bad,table_mask_bad,parity_table_ram_error\..*(read_no_error|injected_error),table parity written without the write mask); \
	  $(call parity_bad,capture_inject_bad,parity_capture_ram_error\..*injected_error,capture parity that ignores inject); \
	  $(call parity_bad,table_inject_bad,parity_table_ram_error\..*injected_error,table parity that ignores inject); \
	  exit $$failed

# The mutant that survives sign-off's draw holds the parity file's write gate open: its write port is then
# clocked every cycle, and writes only with its write enable as before. The proof shows that the table
# wrapper so changed answers as written at every port, from equal contents, by k-induction; a copy whose
# parity write gate never opens must give a counterexample.
PARITY_GATE_SBY = tests/formal/parity_gate.sby
.PHONY: parity-gate-sources prove-parity-gate prove-parity-gate-bad
parity-gate-sources: parity-proof-sources
	rm -rf $(PARITY_PROOF_SRC)/gate $(PARITY_PROOF_SRC)/gate_bad
	mkdir -p $(PARITY_PROOF_SRC)/gate $(PARITY_PROOF_SRC)/gate_bad
	@for copy in gate:1 gate_bad:0; do \
	  sed -e "s/^module dpd_table_ram_parity (/module dpd_table_ram_gate (/" \
	    -e "/u_parity_write_gate (/,/);/s/^\( *\.enable *\)(wr_en),$$/\1(1'b$${copy#*:}),/" \
	    $(PARITY_PROOF_SRC)/dpd_table_ram_parity.sv > $(PARITY_PROOF_SRC)/$${copy%%:*}/dpd_table_ram_gate.sv; \
	  changed=$$(diff $(PARITY_PROOF_SRC)/dpd_table_ram_parity.sv $(PARITY_PROOF_SRC)/$${copy%%:*}/dpd_table_ram_gate.sv | grep -c '^>'); \
	  [ "$$changed" -eq 2 ] || { echo "the parity write gate's copy $${copy%%:*} changed $$changed lines, not 2"; exit 1; }; \
	done

define parity_gate_proof
PARITY_PROOF_SOURCES=$(abspath $(PARITY_PROOF_SRC)) timeout $(FORMAL_LIMIT) \
  sby -f -j $(FORMAL_JOBS) -d $(PARITY_PROOF_DIR)/$(1) $(PARITY_GATE_SBY) $(1) > $(PARITY_PROOF_DIR)/$(1).log 2>&1; \
status=$$?; \
grep -E 'summary: (Elapsed clock|engine_0|counterexample|  failed|successful)|DONE|ERROR' $(PARITY_PROOF_DIR)/$(1).log
endef

prove-parity-gate: parity-gate-sources
	@$(call parity_gate_proof,gate); \
	  if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(PARITY_PROOF_DIR)/gate.log; then \
	    echo "table wrapper with its parity write gate held open proved equal to the one as written"; \
	  else \
	    echo "table wrapper with its parity write gate held open not proved equal (exit $$status)"; exit 1; \
	  fi

prove-parity-gate-bad: parity-gate-sources
	@$(call parity_gate_proof,gate_bad); \
	  if [ $$status -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' $(PARITY_PROOF_DIR)/gate_bad.log \
	    && grep -A1 'counterexample trace \[basecase\]' $(PARITY_PROOF_DIR)/gate_bad.log \
	      | grep -Eq 'failed assertion parity_table_gate_check\..*(error_equal|parity_equal|parity_word_equal) ' \
	    && [ -f $(PARITY_PROOF_DIR)/gate_bad/engine_0/trace.vcd ]; then \
	    echo "table wrapper whose parity write gate never opens rejected"; \
	  else \
	    echo "table wrapper whose parity write gate never opens not rejected (exit $$status)"; exit 1; \
	  fi
