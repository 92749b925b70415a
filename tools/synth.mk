MEMORY_DEPTH ?= 4
SYNTH_DIR ?= build/synth
SYNTH_TOP ?= dpd_top
SYNTH_SDC ?= constraints/dpd_func.sdc
SYNTH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# threshold voltages, and the cells that layout can't take: the platform's
# small cells, and every flop kind without a scan twin
SYNTH_VT ?= RVT LVT
SYNTH_EFFORT ?= medium
SYNTH_DERATE ?= 0.05
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
SYNTH_MACROS ?= fakeram7_256x32 fakeregfile_128x64

.PHONY: synth
synth: $(SYNTH_DIR)/dpd_synth.v

# a run builds in a folder of its own and replaces the last result only once it has passed
$(SYNTH_DIR)/dpd_synth.v: $(SYNTH_FILES) $(SYNTH_SDC) tools/synth.tcl tools/synth.mk
	rm -rf $(SYNTH_DIR).run
	mkdir -p $(SYNTH_DIR).run
	FLOW_HOME='$(FLOW_HOME)' SYNTH_OUT='$(SYNTH_DIR).run' SYNTH_TOP='$(SYNTH_TOP)' \
	SYNTH_FILES='$(SYNTH_FILES)' SYNTH_SDC='$(SYNTH_SDC)' MEMORY_DEPTH='$(MEMORY_DEPTH)' \
	SYNTH_VT='$(SYNTH_VT)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_EFFORT='$(SYNTH_EFFORT)' \
	SYNTH_DERATE='$(SYNTH_DERATE)' SYNTH_THREADS='$(TOOL_THREADS)' SYNTH_MACROS='$(SYNTH_MACROS)' \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR).run/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR).run/synth.log; exit 1; }
	rm -rf $(SYNTH_DIR)
	mv $(SYNTH_DIR).run $(SYNTH_DIR)
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cells.txt
