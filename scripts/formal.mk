FORMAL_DIR = build/formal
FORMAL_JOBS ?= 4
FORMAL_LIMIT ?= 600
BASIS_SBY = tests/formal/basis_valid.sby

.PHONY: prove-basis prove-basis-bad

# one task of the proof: $(1) task, $(2) run folder
define basis_proof
mkdir -p $(FORMAL_DIR); \
timeout $(FORMAL_LIMIT) sby -f -j $(FORMAL_JOBS) -d $(2) $(BASIS_SBY) $(1) > $(2).log 2>&1; \
status=$$?; \
grep -E 'summary: (engine_0|counterexample|  failed|successful)|DONE|ERROR' $(2).log
endef

# no engine start meets a sample in the last square stage, by k-induction
prove-basis:
	@$(call basis_proof,good,$(FORMAL_DIR)/basis_valid); \
	  if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/basis_valid.log; then \
	    echo "basis_valid proved"; \
	  else \
	    echo "basis_valid not proved (exit $$status)"; exit 1; \
	  fi

# the proof must find a counterexample in a sequencer that also restarts the engine on the capture's
# done, which is free while it correlates
prove-basis-bad:
	@rm -rf $(FORMAL_DIR)/broken; mkdir -p $(FORMAL_DIR)/broken
	@sed 's/(state == CAPTURE || corr_done)/(state == CAPTURE || cap_done)/' rtl/dpd_seq.sv \
	  > $(FORMAL_DIR)/broken/dpd_seq.sv
	@changed=$$(diff rtl/dpd_seq.sv $(FORMAL_DIR)/broken/dpd_seq.sv | grep -c '^>'); \
	  [ "$$changed" -eq 1 ] || { echo "the start condition to break was found $$changed times in rtl/dpd_seq.sv"; exit 1; }
	@$(call basis_proof,bad,$(FORMAL_DIR)/basis_valid_bad); \
	  if [ $$status -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/basis_valid_bad.log \
	    && grep -A1 'counterexample trace \[basecase\]' $(FORMAL_DIR)/basis_valid_bad.log \
	      | grep -q 'failed assertion basis_valid_check.start_stream_empty ' \
	    && [ -f $(FORMAL_DIR)/basis_valid_bad/engine_0/trace.vcd ]; then \
	    echo "start on the capture's done rejected"; \
	  else \
	    echo "start on the capture's done not rejected (exit $$status)"; exit 1; \
	  fi
