# CLOCK TREE AND ROUTING
# The stages after placement. Each reads the database of the one before it and reruns when its
# script, the shared settings or that database change. This file needs BUILD, PINNED, PLACE_AND_ROUTE,
# MACROS, stamp and FORCE of the Makefile, so it is included after the layout stages.
BACKEND_COMMON := flow/settings.tcl $(LEVEL_SETTINGS) flow/corners.tcl flow/constraints.tcl constraints/func.sdc tools/layout_options.tcl
CORNERS := slow fast
MODES := func shift mbist
CHECK_STAGE ?= final
PYTHON_EXE ?= python3

.PHONY: cts global_route route eco finish gds check-clocks check-clocks-damaged

define backend_stage
$(BUILD)/$(1).inputs: flow/$(1).tcl $(BACKEND_COMMON) $(3) FORCE
	$$(call stamp,flow/$(1).tcl $(BACKEND_COMMON) $(3))

$(BUILD)/$(2).odb: $(BUILD)/$(1).inputs
	@mkdir -p $(BUILD)/logs
	$(PINNED) $(PLACE_AND_ROUTE) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 || (tail -30 $(BUILD)/logs/$(1).log; exit 1)

$(BUILD)/$(2).def: $(BUILD)/$(2).odb ;

$(1): $(BUILD)/$(2).odb
endef

$(eval $(call backend_stage,cts,cts,$(BUILD)/place_detail.odb flow/sram_clocks.tcl flow/gate_copies.tcl flow/scan_enable.tcl))
$(eval $(call backend_stage,global_route,global_route,$(BUILD)/cts.odb flow/sram_clocks.tcl))
$(eval $(call backend_stage,route,route,$(BUILD)/global_route.odb))
$(eval $(call backend_stage,eco,eco,$(BUILD)/route.odb flow/parasitics.tcl flow/signoff_parasitics.tcl))
$(eval $(call backend_stage,finish,final,$(BUILD)/eco.odb flow/parasitics.tcl))

# The final stage writes these beside its database
$(BUILD)/final.v $(BUILD)/final.spef $(BUILD)/final.lef: $(BUILD)/final.odb ;

# GDS
# The routed DEF streamed with the cells' and the SRAMs' layouts
$(BUILD)/gds.inputs: scripts/merge_gds.py $(BUILD)/final.def FORCE
	$(call stamp,scripts/merge_gds.py $(BUILD)/final.def)

$(BUILD)/final.gds: $(BUILD)/gds.inputs
	@mkdir -p $(BUILD)/logs
	$(PYTHON_EXE) scripts/merge_gds.py $(BUILD)/final.def $@ --macros $(MACROS) > $(BUILD)/logs/gds.log 2>&1 \
		|| (tail -30 $(BUILD)/logs/gds.log; exit 1)

gds: $(BUILD)/final.gds

# PICTURE
# The routed layout, beside the placed one of the picture target
$(BUILD)/final.png: $(BUILD)/final.def flow/picture.tcl
	@mkdir -p $(BUILD)/logs
	PICTURE_STAGE=final PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl \
		> $(BUILD)/logs/final_picture.log 2>&1 || (tail -30 $(BUILD)/logs/final_picture.log; exit 1)

picture: $(BUILD)/final.png

# EXTRACTION FOR THE CLOCK CHECK
# A routed stage's DEF extracted as sign-off extracts it
$(BUILD)/parasitics/%.spef: $(BUILD)/%.def flow/signoff_parasitics.tcl flow/parasitics.tcl
	@mkdir -p $(BUILD)/logs
	BUILD=$(BUILD) EXTRACT_STAGE=$* $(PINNED) openroad -exit -no_init flow/signoff_parasitics.tcl \
		> $(BUILD)/logs/signoff_parasitics_$*.log 2>&1 || (tail -5 $(BUILD)/logs/signoff_parasitics_$*.log; exit 1)

# CLOCK CHECK
# Skew, insertion delay, port registers and clock-path slew of the final layout at each corner and
# mode; every pair runs, and the target fails if one does
check-clocks: $(BUILD)/$(CHECK_STAGE).def $(BUILD)/parasitics/$(CHECK_STAGE).spef
	@mkdir -p $(BUILD)/logs
	@failed=""; \
	for corner in $(CORNERS); do \
		for mode in $(MODES); do \
			log=$(BUILD)/logs/clocks_$(CHECK_STAGE)_$${mode}_$${corner}.log; \
			CHECK_STAGE=$(CHECK_STAGE) CORNER=$$corner MODE=$$mode PENDING=signoff/pending $(PINNED) openroad -exit -no_init flow/check_clocks.tcl \
				> $$log 2>&1 || failed="$$failed $$mode/$$corner"; \
			grep -E '^(CLOCKS|pass|FAIL|open|note)' $$log; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "clock check failed:$$failed"; exit 1; fi

# The same check on planted faults, each of which must fail it: a copy of the final DEF with one SRAM
# clocked from a register's leaf net, read with a copy of the extraction and without the pending list (the
# SRAM lead band); the final DEF with no extraction beside it; and the extraction without one clock net
CLOCK_DAMAGED := $(BUILD)/clock_damaged
check-clocks-damaged: $(BUILD)/final.def $(BUILD)/parasitics/final.spef tests/cases/clock_lead_damage.tcl tests/cases/clock_spef_damage.py flow/check_clocks.tcl
	@rm -rf $(CLOCK_DAMAGED) && mkdir -p $(CLOCK_DAMAGED)/lead/parasitics $(CLOCK_DAMAGED)/missing $(CLOCK_DAMAGED)/unannotated/parasitics
	BUILD=$(BUILD) DAMAGED=$(CLOCK_DAMAGED)/lead $(PINNED) openroad -exit -no_init tests/cases/clock_lead_damage.tcl \
		> $(CLOCK_DAMAGED)/damage.log 2>&1 || (tail -5 $(CLOCK_DAMAGED)/damage.log; exit 1)
	@grep '^DAMAGE' $(CLOCK_DAMAGED)/damage.log
	cp $(BUILD)/parasitics/final.spef $(CLOCK_DAMAGED)/lead/parasitics/final.spef
	! BUILD=$(CLOCK_DAMAGED)/lead CHECK_STAGE=final CORNER=slow MODE=func PENDING= $(PINNED) openroad -exit -no_init flow/check_clocks.tcl \
		> $(CLOCK_DAMAGED)/lead.log 2>&1
	@grep '^FAIL  SRAM lead' $(CLOCK_DAMAGED)/lead.log
	cp $(BUILD)/final.def $(CLOCK_DAMAGED)/missing/final.def
	! BUILD=$(CLOCK_DAMAGED)/missing CHECK_STAGE=final CORNER=slow MODE=func PENDING= $(PINNED) openroad -exit -no_init flow/check_clocks.tcl \
		> $(CLOCK_DAMAGED)/missing.log 2>&1
	@grep '^FAIL  no extraction' $(CLOCK_DAMAGED)/missing.log
	cp $(BUILD)/final.def $(CLOCK_DAMAGED)/unannotated/final.def
	$(PYTHON) tests/cases/clock_spef_damage.py $(BUILD)/parasitics/final.spef $(CLOCK_DAMAGED)/unannotated/parasitics/final.spef
	! BUILD=$(CLOCK_DAMAGED)/unannotated CHECK_STAGE=final CORNER=slow MODE=func PENDING= $(PINNED) openroad -exit -no_init flow/check_clocks.tcl \
		> $(CLOCK_DAMAGED)/unannotated.log 2>&1
	@grep '^FAIL  1 clock nets without parasitics' $(CLOCK_DAMAGED)/unannotated.log

# The sign-off reads the final DEF and GDS
signoff-level: $(BUILD)/final.def $(BUILD)/final.gds
