# TEST SIMULATIONS
# Four-state reset check, scan shift and capture through every chain and memory BIST, in poppy. The netlist
# runs take the netlist of DFT_STAGE, which must come after scan stitching; make signoff sets it to the
# routed stage. Records go to $(DFT_BUILD)/<check>_<run>.log, simulator logs to $(DFT_BUILD)/<check>/<run>/.
BUILD ?= build/jujuy_sf
PYTHON ?= python3
DFT_STAGE ?= place_detail
DFT_NETLIST = $(BUILD)/$(DFT_STAGE).v
DFT_REFERENCE = $(BUILD)/scan_stitch.v
DFT_BUILD = $(BUILD)/dft

# FAULT RUNS
# One flop taken out of a scan chain, and one stuck bit in one macro; each target passes only when its
# check fails on exactly that chain or memory
SCAN_FAULT_CHAIN ?= 3
SCAN_FAULT_POSITION ?= 400
MBIST_FAULT_MEMORY ?= 9
MBIST_FAULT_ADDRESS ?= 0x5a
MBIST_FAULT_BIT ?= 3
MBIST_FAULT_VALUE ?= 1

.PHONY: dft-checks dft-faults reset-x reset-x-synth reset-x-netlist scan-shift scan-fault mbist-synth mbist-netlist \
	mbist-fault

reset-x:
	$(PINNED) $(PYTHON) tools/reset_x.py

reset-x-synth: synth
	$(PINNED) $(PYTHON) tools/reset_x.py --netlist $(BUILD)/synth/jujuy_sf.v --name synth

reset-x-netlist: $(DFT_STAGE)
	$(PINNED) $(PYTHON) tools/reset_x.py --netlist $(DFT_NETLIST)

scan-shift: $(DFT_STAGE)
	$(PINNED) $(PYTHON) tools/scan_shift.py $(DFT_NETLIST) --reference $(DFT_REFERENCE)

scan-fault: $(DFT_STAGE)
	$(PYTHON) scripts/scan_chains.py $(DFT_NETLIST) \
		--break-chain $(SCAN_FAULT_CHAIN) $(SCAN_FAULT_POSITION) $(DFT_BUILD)/faults/$(DFT_STAGE)_broken_chain.v
	$(PINNED) $(PYTHON) tools/scan_shift.py $(DFT_BUILD)/faults/$(DFT_STAGE)_broken_chain.v \
		--reference $(DFT_REFERENCE) --name $(DFT_STAGE)_fault --expect-broken $(SCAN_FAULT_CHAIN)

mbist-synth: synth
	$(PINNED) $(PYTHON) tools/mbist_netlist.py $(BUILD)/synth/jujuy_sf.v --name synth

mbist-netlist: $(DFT_STAGE)
	$(PINNED) $(PYTHON) tools/mbist_netlist.py $(DFT_NETLIST)

mbist-fault: $(DFT_STAGE)
	$(PINNED) $(PYTHON) tools/mbist_netlist.py $(DFT_NETLIST) --name $(DFT_STAGE)_fault \
		--stuck-memory $(MBIST_FAULT_MEMORY) --stuck-address $(MBIST_FAULT_ADDRESS) --stuck-bit $(MBIST_FAULT_BIT) \
		--stuck-value $(MBIST_FAULT_VALUE)

dft-faults: scan-fault mbist-fault

dft-checks: reset-x reset-x-netlist scan-shift mbist-netlist dft-faults
