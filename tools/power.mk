# POWER RATIO AND IR DROP
# The sustained and power-virus workloads on the routed netlist, their power at the typical corner, and
# the static drop of each rail at the virus power scaled up. ROUTED is the folder that holds final.def,
# final.v and final.spef; these targets never rerun the back end. This file needs BUILD, LEVEL, TOP, PINNED,
# PYTHON, SIMULATE, CELL_MODELS, SRAM_MODELS, BENCH_FILES, MACROS, stamp and FORCE, so it is included
# after the rest of the Makefile.
ROUTED ?= $(BUILD)
POWER_IR ?= $(BUILD)/power_ir
SIGNOFF_CONFIG ?= signoff/$(LEVEL).toml
POWER_THREADS ?= 4
ANNOTATION_MIN ?= 95

# The specification's power-virus margin over the sustained workload, and the factor on the virus
# power at which the IR limit of 2% holds
RATIO_MIN ?= 1.3
IR_SCALE ?= 1.25

# Release 2.0 targets on the sustained run at 150 MHz: the clock network at most 10.4 mW and the
# total at most 55.0 mW
CLOCK_MAX ?= 10.4
SUSTAINED_MAX ?= 55.0

POWER_ENV = ROUTED=$(ROUTED) POWER_IR=$(POWER_IR) POWER_THREADS=$(POWER_THREADS) ANNOTATION_MIN=$(ANNOTATION_MIN)

.PHONY: power-ratio ir-drop em-check power-checks

# ROUTED DATABASE
# Hashes of the routed views, so that every result below follows the database it was made from
$(POWER_IR)/routed.inputs: FORCE
	$(call stamp,$(ROUTED)/final.def $(ROUTED)/final.v $(ROUTED)/final.spef)

# GATE-LEVEL ACTIVITY
# The whole bench run on the routed netlist, cut to the window between its workload figures. A run whose
# bench does not pass gives no activity.
$(POWER_IR)/%_window.vcd: $(POWER_IR)/routed.inputs
	@mkdir -p $(@D)
	$(PINNED) $(SIMULATE) -nospecify -vcd $(@D)/$*_gates.vcd $(CELL_MODELS) $(SRAM_MODELS) rtl/jsf_pkg.sv \
		$(ROUTED)/final.v $(filter-out tb/cells/%,$(BENCH_FILES)) --top jujuy_sf_tb +test=$* +period_ns=6.667 \
		> $(@D)/$*_gates.log 2>&1 || (tail -5 $(@D)/$*_gates.log; rm -f $(@D)/$*_gates.vcd; exit 1)
	tail -1 $(@D)/$*_gates.log | grep -qx 'BENCH PASS' || (tail -5 $(@D)/$*_gates.log; rm -f $(@D)/$*_gates.vcd; exit 1)
	$(PYTHON) scripts/cut_vcd.py $(@D)/$*_gates.vcd $@.part \
		--from-ns $$(awk '/FIGURE workload_start_ns/ {print $$3}' $(@D)/$*_gates.log) \
		--to-ns $$(awk '/FIGURE workload_end_ns/ {print $$3}' $(@D)/$*_gates.log)
	mv $@.part $@
	rm $(@D)/$*_gates.vcd

# WORKLOAD POWER
# Typical corner with the routed parasitics, one session a workload
$(POWER_IR)/%_power.txt: $(POWER_IR)/%_window.vcd scripts/power_workload.tcl scripts/power_views.tcl
	WORKLOAD=$* $(POWER_ENV) $(PINNED) openroad -exit -no_init scripts/power_workload.tcl \
		> $(POWER_IR)/$*_power.log 2>&1 || (grep -E '^(ANNOTATION|Error)' $(POWER_IR)/$*_power.log; exit 1)

power-ratio: $(POWER_IR)/sustained_power.txt $(POWER_IR)/virus_power.txt
	@grep -h '^ANNOTATION' $(POWER_IR)/sustained_power.log $(POWER_IR)/virus_power.log
	@$(PYTHON) scripts/power_ratio.py $(POWER_IR) --minimum $(RATIO_MIN) --pending signoff/pending --level $(LEVEL) \
		--clock-max $(CLOCK_MAX) --sustained-max $(SUSTAINED_MAX) > $(POWER_IR)/power_ratio.txt; \
		status=$$?; cat $(POWER_IR)/power_ratio.txt; exit $$status

# IR DROP
# Sources at the taps of the sign-off configuration, the drop of each rail and its map
ir-drop: $(POWER_IR)/virus_window.vcd
	rm -f $(POWER_IR)/ir_*.csv $(POWER_IR)/ir_*.png $(POWER_IR)/ir_*.txt $(POWER_IR)/em_*.csv $(POWER_IR)/em_*.txt
	$(PYTHON) scripts/power_sources.py $(SIGNOFF_CONFIG) $(POWER_IR)/sources.txt > /dev/null
	@IR_SCALE=$(IR_SCALE) $(POWER_ENV) $(PINNED) openroad -exit -no_init scripts/ir_drop.tcl > $(POWER_IR)/ir_drop.log 2>&1; \
		status=$$?; grep -E '^(ANNOTATION|SOURCE|IR|Error)' $(POWER_IR)/ir_drop.log; \
		if [ $$status -ne 0 ] || ! grep -q '^IR DROP PASS' $(POWER_IR)/ir_drop.log; then \
			if [ -f $(POWER_IR)/ir_VDD.csv ]; then $(PYTHON) scripts/ir_map.py $(POWER_IR); fi; exit 1; fi
	$(PYTHON) scripts/ir_map.py $(POWER_IR)
	$(PYTHON) scripts/ir_hotspot.py $(POWER_IR) > $(POWER_IR)/ir_hotspot.txt
	grep -E '^(LOCAL|PEAK)' $(POWER_IR)/ir_hotspot.txt

# CURRENT DENSITY
# The drop run's current in every supply wire and via at the virus power, against the technology LEF's
# limits. EM_LIMIT_SCALE under 1 tightens every limit, to see the check fail.
TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
EM_LIMIT_SCALE ?= 1.0

em-check: ir-drop
	@$(PYTHON) scripts/em_check.py $(POWER_IR) --lef $(TECH_LEF) --limit-scale $(EM_LIMIT_SCALE) > $(POWER_IR)/em_check.txt; \
		status=$$?; cat $(POWER_IR)/em_check.txt; exit $$status

power-checks: power-ratio ir-drop em-check
