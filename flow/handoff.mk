# HAND-OFF
# The views of the final database that chip integration takes, in one folder with a manifest of every
# file, the command that made it and its sha256. This file needs BUILD, PINNED, PLACE_AND_ROUTE, PYTHON,
# MACROS, POWER_IR and the targets of flow/backend.mk, tools/dft.mk and tools/power.mk, so it is
# included after tools/power.mk.
# The views come from a release's build folder or from the folder of a metal-only ECO result, which
# holds the same final files:
#   make handoff                      both levels' folders, build/LEVEL/handoff, side by side, each read back
#   make handoff LEVEL=NAME           one level's (also with HANDOFF_FROM and HANDOFF, as below)
#   make handoff-level LEVEL=NAME [HANDOFF_FROM=build/eco_fix HANDOFF=build/handoff_eco_fix]
HANDOFF_FROM ?= $(BUILD)
HANDOFF ?= $(HANDOFF_FROM)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_RECORDS := $(HANDOFF_LOGS)/commands
HANDOFF_MODES := func shift mbist
HANDOFF_CORNERS := slow fast

# An ECO result's checks run with its folder as the build folder and its own IR folder. Its chains are
# traced against the released netlist, since the folder holds no stitching stage. These are set ahead
# of the rules, whose prerequisites are expanded as they are read.
HANDOFF_RELEASE := $(filter $(abspath $(HANDOFF_FROM)),$(abspath $(BUILD)))
HANDOFF_POWER_IR := $(if $(HANDOFF_RELEASE),$(POWER_IR),$(HANDOFF_FROM)/power_ir)
HANDOFF_DFT := $(HANDOFF_FROM)/dft
HANDOFF_KEEP := $(if $(HANDOFF_RELEASE),,-o $(HANDOFF_FROM)/final.odb DFT_REFERENCE=$(HANDOFF_FROM)/released/final.v)

# The mbist model would be the func one under another name: the two modes differ only in mbist_en,
# which changes no arc between a port and the clock
HANDOFF_MODELS := func shift

# Parasitic corners: the flow's nominal extraction rules with every resistance and capacitance scaled,
# up for the slow corner and down for the fast one
RC_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
RC_FACTOR_slow := 1.11
RC_FACTOR_fast := 0.89

.PHONY: handoff handoff-level handoff-checks handoff-readback views pin-table-doc

# COMMANDS
# Each rule runs its command as written here, and the manifest lists it the same way
rules_command = $(PYTHON) scripts/handoff_rules.py $(RC_RULES) $(HANDOFF_LOGS)/rules_$(1).rules --factor $(RC_FACTOR_$(1))
spef_command = BUILD=$(HANDOFF_FROM) HANDOFF=$(HANDOFF) CORNER=$(1) RULES=$(HANDOFF_LOGS)/rules_$(1).rules $(PINNED) $(PLACE_AND_ROUTE) flow/handoff_spef.tcl
model_command = BUILD=$(HANDOFF_FROM) HANDOFF=$(HANDOFF) MODE=$(1) CORNER=$(2) $(PINNED) $(PLACE_AND_ROUTE) flow/handoff_views.tcl
activity_command = $(PINNED) zstd -q -f -9 -T$(THREADS) $(HANDOFF_POWER_IR)/virus_window.vcd -o $(1)
sdc_command = BUILD=$(HANDOFF_FROM) HANDOFF=$(HANDOFF) MODE=$(1) CORNER=$(2) $(PINNED) $(PLACE_AND_ROUTE) flow/handoff_sdc.tcl
pin_table_command = $(PYTHON) scripts/pin_table.py $(HANDOFF_FROM)/final.def \
	--constraints func=$(HANDOFF_LOGS)/sdc_func_slow_written.sdc --constraints shift=$(HANDOFF_LOGS)/sdc_shift_slow_written.sdc \
	--rst $(HANDOFF)/pin_table.rst --csv $(HANDOFF)/pin_table.csv

# Writes the command that made a file of the folder, for the manifest
define record
	@mkdir -p $(dir $(HANDOFF_RECORDS)/$(1))
	@echo '$(strip $(2))' > $(HANDOFF_RECORDS)/$(1).command
endef

# Runs a command into its log, shows the end of the log if it fails, and records the command for the
# file it makes and for the log
define run_logged
	@mkdir -p $(HANDOFF_LOGS)
	$(2) > $(HANDOFF_LOGS)/$(3).log 2>&1 || (tail -30 $(HANDOFF_LOGS)/$(3).log; exit 1)
	$(call record,$(1),$(2))
	$(call record,logs/$(3).log,$(2))
endef

# Copies a result of another target into the folder and records both steps
define copy_result
	@mkdir -p $(dir $(HANDOFF)/$(2))
	cp $(1) $(HANDOFF)/$(2)
	$(call record,$(2),make $(3) && cp $(1) $(HANDOFF)/$(2))
endef

# LAYOUT VIEWS
$(HANDOFF)/jujuy_sf.gds: $(HANDOFF_FROM)/final.gds
	$(call copy_result,$<,jujuy_sf.gds,$<)

$(HANDOFF)/jujuy_sf.lef: $(HANDOFF_FROM)/final.lef
	$(call copy_result,$<,jujuy_sf.lef,$(HANDOFF_FROM)/final.odb)

$(HANDOFF)/jujuy_sf.v: $(HANDOFF_FROM)/final.v
	$(call copy_result,$<,jujuy_sf.v,$(HANDOFF_FROM)/final.odb)

# PARASITICS
# One extraction a corner with that corner's rules, written next to a temporary copy of the rules
$(HANDOFF)/jujuy_sf_%.spef: $(HANDOFF_FROM)/final.odb flow/handoff_spef.tcl scripts/handoff_rules.py flow/parasitics.tcl
	@mkdir -p $(HANDOFF_LOGS)
	$(call rules_command,$*) > $(HANDOFF_LOGS)/spef_$*.log
	$(call spef_command,$*) >> $(HANDOFF_LOGS)/spef_$*.log 2>&1 || (tail -30 $(HANDOFF_LOGS)/spef_$*.log; exit 1)
	rm $(HANDOFF_LOGS)/rules_$*.rules
	$(call record,jujuy_sf_$*.spef,$(call rules_command,$*) && $(call spef_command,$*))
	$(call record,logs/spef_$*.log,$(call rules_command,$*) && $(call spef_command,$*))

# TIMING MODELS AND CONSTRAINTS
# Each mode and corner in a session of its own, on the parasitics of that corner
define handoff_mode_corner
$(HANDOFF)/sdc/$(1)_$(2).sdc: $(HANDOFF_FROM)/final.odb $(HANDOFF)/jujuy_sf_$(2).spef constraints/$(1).sdc flow/handoff_sdc.tcl flow/constraints.tcl
	$$(call run_logged,sdc/$(1)_$(2).sdc,$$(call sdc_command,$(1),$(2)),sdc_$(1)_$(2))
	$$(call record,logs/sdc_$(1)_$(2)_written.sdc,$$(call sdc_command,$(1),$(2)))

$(HANDOFF)/jujuy_sf_$(1)_$(2).lib: $(HANDOFF_FROM)/final.odb $(HANDOFF)/jujuy_sf_$(2).spef constraints/$(1).sdc flow/handoff_views.tcl
	$$(call run_logged,jujuy_sf_$(1)_$(2).lib,$$(call model_command,$(1),$(2)),model_$(1)_$(2))
	$$(call record,logs/$(1)_$(2)_without_drivers.sdc,$$(call model_command,$(1),$(2)))
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_mode_corner,$(mode),$(corner)))))

HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/$(mode)_$(corner).sdc))
HANDOFF_LIBERTY := $(foreach mode,$(HANDOFF_MODELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/jujuy_sf_$(mode)_$(corner).lib))
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/jujuy_sf_$(corner).spef)

# PIN TABLE
# The integration notes include a committed copy, which pin-table-doc refreshes
$(HANDOFF)/pin_table.rst: $(HANDOFF_FROM)/final.def $(HANDOFF)/sdc/func_slow.sdc $(HANDOFF)/sdc/shift_slow.sdc scripts/pin_table.py
	$(call run_logged,pin_table.rst,$(pin_table_command),pin_table)
	$(call record,pin_table.csv,$(pin_table_command))

# POWER-VIRUS ACTIVITY
# The window that the IR analysis reads, compressed. With a long window its repeated lines shrink
# eighteen times (3.9 GB to 0.21 GB), against three times with gzip.
$(HANDOFF)/power/virus_window.vcd.zst: $(HANDOFF_POWER_IR)/virus_window.vcd
	@mkdir -p $(@D)
	$(call activity_command,$@.part)
	mv $@.part $@
	touch $@
	$(call record,power/virus_window.vcd.zst,make $< && $(call activity_command,$@))

# TEST AND IR RESULTS
# The records of the final-netlist scan and BIST simulations, with their runs on a netlist with a fault,
# and the IR maps at 1.25 times the virus power; both checks run again here and stop the hand-off if one fails
handoff-checks:
	$(MAKE) dft-checks DFT_STAGE=final BUILD=$(HANDOFF_FROM) $(HANDOFF_KEEP)
	$(MAKE) power-checks ROUTED=$(HANDOFF_FROM) POWER_IR=$(HANDOFF_POWER_IR)
	$(call copy_result,$(HANDOFF_DFT)/scan_shift_final.log,test/scan_shift_final.log,dft-checks DFT_STAGE=final BUILD=$(HANDOFF_FROM))
	$(call copy_result,$(HANDOFF_DFT)/scan_shift_final_fault.log,test/scan_shift_final_fault.log,dft-checks DFT_STAGE=final BUILD=$(HANDOFF_FROM))
	$(call copy_result,$(HANDOFF_DFT)/mbist_final.log,test/mbist_final.log,dft-checks DFT_STAGE=final BUILD=$(HANDOFF_FROM))
	$(call copy_result,$(HANDOFF_DFT)/mbist_final_fault.log,test/mbist_final_fault.log,dft-checks DFT_STAGE=final BUILD=$(HANDOFF_FROM))
	$(call copy_result,$(HANDOFF_POWER_IR)/ir_VDD.png,power/ir_VDD.png,power-checks ROUTED=$(HANDOFF_FROM) POWER_IR=$(HANDOFF_POWER_IR))
	$(call copy_result,$(HANDOFF_POWER_IR)/ir_VSS.png,power/ir_VSS.png,power-checks ROUTED=$(HANDOFF_FROM) POWER_IR=$(HANDOFF_POWER_IR))
	$(call copy_result,$(HANDOFF_POWER_IR)/ir_VDD.csv,power/ir_VDD.csv,power-checks ROUTED=$(HANDOFF_FROM) POWER_IR=$(HANDOFF_POWER_IR))
	$(call copy_result,$(HANDOFF_POWER_IR)/ir_VSS.csv,power/ir_VSS.csv,power-checks ROUTED=$(HANDOFF_FROM) POWER_IR=$(HANDOFF_POWER_IR))
	$(call copy_result,$(HANDOFF_POWER_IR)/ir_drop.log,power/ir_drop.log,power-checks ROUTED=$(HANDOFF_FROM) POWER_IR=$(HANDOFF_POWER_IR))

# FOLDER AND MANIFEST
# The read-back of the views (scripts/handoff_readback.py) works in readback/, which is no part of the
# hand-off
HANDOFF_LEVELS ?= $(if $(filter command line,$(origin LEVEL) $(origin HANDOFF_FROM)),$(LEVEL),$(LEVELS))

# The levels' folders are built side by side, each on the cores that make signoff gives it
handoff:
	@mkdir -p build/logs
	@$(foreach level,$(HANDOFF_LEVELS),($(MAKE) --no-print-directory LEVEL=$(level) CPUS=$(CPUS_$(level)) handoff-level handoff-readback \
		> build/logs/handoff_$(level).log 2>&1; echo $$? > build/logs/handoff_$(level).status) &) wait
	@failed=""; \
	for level in $(HANDOFF_LEVELS); do \
		echo "=== hand-off of level $$level (build/logs/handoff_$$level.log)"; \
		grep -E '^(LEF PINS|READBACK|manifest)' build/logs/handoff_$$level.log; \
		[ "$$(cat build/logs/handoff_$$level.status)" = 0 ] || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "HANDOFF FAIL:$$failed"; exit 1; fi; \
	echo "HANDOFF PASS: $(HANDOFF_LEVELS)"

handoff-level: $(HANDOFF)/jujuy_sf.gds $(HANDOFF)/jujuy_sf.lef $(HANDOFF)/jujuy_sf.v $(HANDOFF_SPEF) $(HANDOFF_LIBERTY) \
		$(HANDOFF_SDC) $(HANDOFF)/pin_table.rst handoff-checks $(HANDOFF)/power/virus_window.vcd.zst
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) --exclude readback

# The layout and timing views alone, without the test and IR records
views: $(HANDOFF)/jujuy_sf.gds $(HANDOFF)/jujuy_sf.lef $(HANDOFF)/jujuy_sf.v $(HANDOFF_LIBERTY) $(HANDOFF_SPEF) $(HANDOFF_SDC)

# READ-BACK
# The views read back against the final database that they came from
handoff-readback: views
	BUILD=$(HANDOFF_FROM) $(PYTHON) scripts/handoff_readback.py --cpus $(CPUS) --handoff $(HANDOFF) --work $(HANDOFF)/readback/final

pin-table-doc: $(HANDOFF)/pin_table.rst
	cp $< doc/pin_table.rst
