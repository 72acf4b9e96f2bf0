# SYNTHESIS
# Words after the script: output folder, top, constraints, threads, macro names, sources
SYNTHESIZE = gatesyn tools/synth.tcl

# PLACE AND ROUTE
# Runs one OpenROAD Tcl stage of flow/ and exits
PLACE_AND_ROUTE = laypnr -exit

# SIMULATION
# Four-state simulation of the testbench, one run a plusarg set
SIMULATE = poppy sim

# EQUIVALENCE
# Words: netlist, output folder, top, threads, macro names, sources
EQUIVALENCE = tools/equivalence.sh

# Tool versions, printed into the build logs
tool-versions:
	@gatesyn --version
	@laypnr -version
	@poppy --version
	@eqcheck --version

# GATE-LEVEL ACTIVITY
# A bench run on the placed netlist with the kit's cell models, cut to its workload window
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

$(BUILD)/power/%_window.vcd: $(BUILD)/place_detail.odb
	@mkdir -p $(@D)
	$(PINNED) $(SIMULATE) -nospecify -vcd $(@D)/$*_gates.vcd $(CELL_MODELS) $(SRAM_MODELS) rtl/jsf_pkg.sv \
		$(BUILD)/place_detail.v $(filter-out tb/cells/%,$(BENCH_FILES)) --top jujuy_sf_tb +test=$* +period_ns=6.667 \
		> $(@D)/$*_gates.log 2>&1 || (tail -5 $(@D)/$*_gates.log; exit 1)
	$(PYTHON) scripts/cut_vcd.py $(@D)/$*_gates.vcd $@ \
		--from-ns $$(awk '/FIGURE workload_start_ns/ {print $$3}' $(@D)/$*_gates.log) \
		--to-ns $$(awk '/FIGURE workload_end_ns/ {print $$3}' $(@D)/$*_gates.log)
	rm $(@D)/$*_gates.vcd
