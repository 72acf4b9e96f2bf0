# METAL-ONLY ECO
# A released layout and a patch to the RTL give a layout whose base layers equal the release's. The
# patch is applied to a copy of the project, which is synthesized with the release's settings; the
# difference between the two netlists is mapped onto free spare cells, and the router connects them
# and routes the changed nets of a copy of the released database. This file needs PINNED, PYTHON,
# PLACE_AND_ROUTE, SYNTHESIZE's settings and the backend stages, so it is included after flow/backend.mk.
#   make metal-eco ECO_BASE=build/NAME [ECO_PATCH=...] [ECO_BUILD=...] [ECO_COMMIT=...]
ECO_BASE ?= build/$(LEVEL)
ECO_PATCH ?= tests/cases/eco_trial.patch
ECO_BUILD ?= build/eco_trial
# The commit of the released layout, whose files the patched copy starts from
ECO_COMMIT ?= HEAD
ECO_PROJECT := $(ECO_BUILD)/project
ECO_RELEASED := $(ECO_BUILD)/released
ECO_NETLIST := $(ECO_BUILD)/synth/$(TOP).v
# The mapped edits by default; hand-written edit files may stand in their place, and ECO_REPAIR adds a
# second pass of rewiring, spare buffers and spare delay cells that mends timing
ECO_EDITS ?= $(ECO_BUILD)/edits.json
ECO_REPAIR ?=
# Goals of the ECO result, as in its sign-off configuration
ECO_SETUP_GOAL := 0.333
ECO_HOLD_GOAL := 0.050

.PHONY: metal-eco metal-eco-checks metal-eco-picture

# The release is only read: a base or result folder that is also the build folder would have its
# layout stages remade by the stage rules
ifneq ($(filter metal-eco metal-eco-checks,$(MAKECMDGOALS)),)
ifeq ($(abspath $(ECO_BASE)),$(abspath $(BUILD)))
$(error ECO_BASE $(ECO_BASE) is the build folder; give the released folder as ECO_BASE and leave BUILD apart)
endif
endif

# The checks below run make again with the result as the build folder, which then has the stage rules
ifneq ($(abspath $(ECO_BUILD)),$(abspath $(BUILD)))

# RELEASED LAYOUT
# A copy, so that the result and its comparisons rest on one state of the release
$(ECO_RELEASED)/final.odb: $(ECO_BASE)/final.odb $(ECO_BASE)/final.def $(ECO_BASE)/final.v $(ECO_BASE)/final.spef
	@mkdir -p $(@D)
	cp -p $(ECO_BASE)/final.def $(ECO_BASE)/final.v $(ECO_BASE)/final.spef $(@D)/
	cp $(ECO_BASE)/final.odb $@

$(ECO_RELEASED)/final.def $(ECO_RELEASED)/final.v $(ECO_RELEASED)/final.spef: $(ECO_RELEASED)/final.odb ;

# PATCHED COPY
# The committed project with the patch applied, synthesized by its own make. Every synthesis input
# that the patch leaves alone must hash as in the release's synthesis stamp, so that the copy is
# synthesized with the release's settings.
$(ECO_NETLIST): $(ECO_PATCH) $(ECO_BASE)/synth.inputs
	rm -rf $(ECO_PROJECT) $(ECO_BUILD)/synth
	mkdir -p $(ECO_PROJECT)
	git archive $(ECO_COMMIT) | tar -x -C $(ECO_PROJECT)
	patch -p1 --batch --forward -d $(ECO_PROJECT) < $(ECO_PATCH)
	sed -n 's|^+++ [^/[:space:]]*/\([^[:space:]]*\).*|\1|p' $(ECO_PATCH) > $(ECO_BUILD)/patched_files.txt
	grep -v ' build/' $(ECO_BASE)/synth.inputs | grep -v -F -f $(ECO_BUILD)/patched_files.txt \
		> $(ECO_BUILD)/released_synth_inputs.txt
	cd $(ECO_PROJECT) && sha256sum --check --quiet $(abspath $(ECO_BUILD))/released_synth_inputs.txt
	$(MAKE) -C $(ECO_PROJECT) BUILD=build/$(TOP) THREADS=$(THREADS) CPUS=$(CPUS) synth
	cp -r $(ECO_PROJECT)/build/$(TOP)/synth $(ECO_BUILD)/synth

# EDITS
# The difference between the released and the patched netlist, mapped onto spare cell types, then
# assigned to the nearest free spares of the released layout
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

$(ECO_BUILD)/patch.json: $(ECO_NETLIST) $(ECO_RELEASED)/final.odb scripts/eco_map.py scripts/eco_netlist.py
	@mkdir -p $(ECO_BUILD)/logs
	$(PINNED) $(PYTHON) scripts/eco_map.py --released $(ECO_RELEASED)/final.v --patched $(ECO_NETLIST) \
		$(addprefix --liberty ,$(ECO_LIBERTY)) --work $(ECO_BUILD)/map --output $@ > $(ECO_BUILD)/logs/map.log 2>&1 \
		|| (tail -30 $(ECO_BUILD)/logs/map.log; exit 1)

# The setup slack of each released net that the patch may tap, on the released layout, so that a
# cell that taps a net with little slack is placed beside that net's driver
$(ECO_BUILD)/net_slacks.txt: $(ECO_BUILD)/patch.json $(ECO_RELEASED)/final.odb flow/metal_eco_slacks.tcl $(BACKEND_COMMON)
	$(PYTHON) -c 'import json, sys; [print(c["net"], c["driver"]) for b in json.load(open(sys.argv[1]))["boundaries"] for c in b["candidates"]]' \
		$(ECO_BUILD)/patch.json > $(ECO_BUILD)/taps.txt
	ECO_RELEASED=$(ECO_RELEASED) ECO_TAPS=$(ECO_BUILD)/taps.txt ECO_SLACKS=$@.new \
		$(PINNED) $(PLACE_AND_ROUTE) flow/metal_eco_slacks.tcl > $(ECO_BUILD)/logs/net_slacks.log 2>&1 \
		|| (tail -30 $(ECO_BUILD)/logs/net_slacks.log; exit 1)
	mv $@.new $@

# The edit file applied to the released netlist is proved equal to the patched netlist before the
# router takes it
$(ECO_BUILD)/edits.json: $(ECO_BUILD)/patch.json $(ECO_BUILD)/net_slacks.txt $(ECO_RELEASED)/final.def scripts/eco_assign.py scripts/eco_check.py
	$(PINNED) $(PYTHON) scripts/eco_assign.py --patch $(ECO_BUILD)/patch.json --def $(ECO_RELEASED)/final.def \
		--slacks $(ECO_BUILD)/net_slacks.txt \
		--liberty $(firstword $(ECO_LIBERTY)) --output $@ > $(ECO_BUILD)/logs/assign.log 2>&1 \
		|| (tail -30 $(ECO_BUILD)/logs/assign.log; exit 1)
	$(PINNED) $(PYTHON) scripts/eco_check.py --released $(ECO_RELEASED)/final.v --patched $(ECO_NETLIST) \
		$(addprefix --liberty ,$(ECO_LIBERTY)) --edits $@ --work $(ECO_BUILD)/check > $(ECO_BUILD)/logs/check.log 2>&1 \
		|| (tail -30 $(ECO_BUILD)/logs/check.log; exit 1)

$(ECO_BUILD)/edits.txt: $(ECO_EDITS) $(ECO_REPAIR) scripts/eco_edit_list.py FORCE
	$(call stamp,$(ECO_EDITS) $(ECO_REPAIR) scripts/eco_edit_list.py)
	$(PYTHON) scripts/eco_edit_list.py $(ECO_EDITS) $(ECO_REPAIR) --output $(ECO_BUILD)/edits.list

# ROUTER
# Spare pins connected, pins rewired and the changed nets routed on the copy of the released database
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/edits.txt $(ECO_RELEASED)/final.odb flow/metal_eco.tcl flow/parasitics.tcl $(BACKEND_COMMON)
	@mkdir -p $(ECO_BUILD)/logs
	BUILD=$(ECO_BUILD) ECO_RELEASED=$(ECO_RELEASED) ECO_EDIT_LIST=$(ECO_BUILD)/edits.list \
		$(PINNED) $(PLACE_AND_ROUTE) flow/metal_eco.tcl > $(ECO_BUILD)/logs/metal_eco.log 2>&1 \
		|| (tail -30 $(ECO_BUILD)/logs/metal_eco.log; exit 1)

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef $(ECO_BUILD)/final.lef: $(ECO_BUILD)/final.odb ;

# Nets whose wires changed: those of the edit, and those that the router moved to make way
$(ECO_BUILD)/route_changes.txt: $(ECO_BUILD)/final.def $(ECO_RELEASED)/final.def scripts/route_changes.py
	$(PYTHON) scripts/route_changes.py $(ECO_RELEASED)/final.def $(ECO_BUILD)/final.def \
		--edited $(ECO_BUILD)/metal_eco_nets.txt --list $@.new > $(ECO_BUILD)/logs/route_changes.log 2>&1 \
		|| (cat $(ECO_BUILD)/logs/route_changes.log; exit 1)
	mv $@.new $@

# CLOCK SPACING
# Every wire that the change added keeps the clock rule's spacing from the clock wires that carry that
# rule. The stage routes the changed nets under a rule with that spacing, while the clock nets are held;
# nets that the router moved to make way carry no such rule, so they are checked too.
CLOCK_SPACING = $(PINNED) openroad -python -exit scripts/eco_clock_spacing.py

$(ECO_BUILD)/clock_spacing.txt: $(ECO_BUILD)/final.def $(ECO_RELEASED)/final.def $(ECO_BUILD)/route_changes.txt scripts/eco_clock_spacing.py
	$(CLOCK_SPACING) $(ECO_BUILD)/final.def --released $(ECO_RELEASED)/final.def --nets $(ECO_BUILD)/route_changes.txt \
		--macros $(MACROS) > $(ECO_BUILD)/logs/clock_spacing.log 2>&1 || (grep '^CLOCK' $(ECO_BUILD)/logs/clock_spacing.log; exit 1)
	grep '^CLOCK' $(ECO_BUILD)/logs/clock_spacing.log > $@

# TIMING
# Setup and hold of the released and the changed layout in every mode at both corners, on their
# extracted wires, with the hold of the data and mask pins of each SRAM that the edit reaches
ECO_TIMING_LOGS := $(foreach label,released eco,$(foreach mode,$(MODES),$(ECO_BUILD)/logs/timing_$(label)_$(mode).log))

$(ECO_BUILD)/logs/timing_released_%.log: $(ECO_RELEASED)/final.odb $(ECO_BUILD)/final.odb flow/metal_eco_timing.tcl
	BUILD=$(ECO_BUILD) TIMING_LAYOUT=$(ECO_RELEASED) TIMING_LABEL=released MODE=$* \
		BANKS_FILE=$(ECO_BUILD)/metal_eco_banks.txt $(PINNED) $(PLACE_AND_ROUTE) flow/metal_eco_timing.tcl > $@.new 2>&1 \
		|| (tail -30 $@.new; exit 1)
	mv $@.new $@

$(ECO_BUILD)/logs/timing_eco_%.log: $(ECO_BUILD)/final.odb flow/metal_eco_timing.tcl
	BUILD=$(ECO_BUILD) TIMING_LAYOUT=$(ECO_BUILD) TIMING_LABEL=eco MODE=$* \
		BANKS_FILE=$(ECO_BUILD)/metal_eco_banks.txt $(PINNED) $(PLACE_AND_ROUTE) flow/metal_eco_timing.tcl > $@.new 2>&1 \
		|| (tail -30 $@.new; exit 1)
	mv $@.new $@

$(ECO_BUILD)/timing.txt: $(ECO_TIMING_LOGS) scripts/eco_timing.py
	$(PYTHON) scripts/eco_timing.py $(ECO_TIMING_LOGS) --setup $(ECO_SETUP_GOAL) --hold $(ECO_HOLD_GOAL) > $@.new \
		|| (cat $@.new; rm $@.new; exit 1)
	mv $@.new $@

# GDS
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $(ECO_BUILD)/final.def $@ --macros $(MACROS) > $(ECO_BUILD)/logs/gds.log 2>&1 \
		|| (tail -30 $(ECO_BUILD)/logs/gds.log; exit 1)

metal-eco: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.lef $(ECO_BUILD)/route_changes.txt $(ECO_BUILD)/clock_spacing.txt $(ECO_BUILD)/timing.txt
	@grep -h '^ECO \(edit\|cells\|SRAM\)' $(ECO_BUILD)/logs/metal_eco.log
	@head -2 $(ECO_BUILD)/logs/route_changes.log
	@tail -2 $(ECO_BUILD)/clock_spacing.txt
	@cat $(ECO_BUILD)/timing.txt

# CHECKS ON THE RESULT
# The project's own clock, scan shift and memory BIST checks, with the ECO folder as the build folder.
# Its final database is taken as it stands (-o), so that make does not rebuild the layout stages
# there; the chains must stay as in the released netlist. The clock spacing check runs again, and once
# more on a copy of the result with one wire moved beside a clock wire. That copy must fail at the
# planted wire and only there, and the result itself must pass. Each step runs, and the target fails
# if one does.
ECO_DAMAGED := $(ECO_BUILD)/damaged
define clock_spacing_damaged
	grep -q '^CLOCK SPACING PASS' $(ECO_BUILD)/logs/clock_spacing.log && \
	mkdir -p $(ECO_DAMAGED) && \
	$(PYTHON) tests/cases/eco_clock_spacing_damage.py $(ECO_BUILD)/final.def $(ECO_BUILD)/route_changes.txt \
		$(ECO_DAMAGED)/final.def > $(ECO_DAMAGED)/damage.log && \
	planted=$$(sed -n 's/^DAMAGE FAULT //p' $(ECO_DAMAGED)/damage.log) && [ -n "$$planted" ] && \
	! $(CLOCK_SPACING) $(ECO_DAMAGED)/final.def --released $(ECO_RELEASED)/final.def --nets $(ECO_BUILD)/route_changes.txt \
		--macros $(MACROS) > $(ECO_DAMAGED)/clock_spacing.log 2>&1 && \
	grep -F "CLOCK SPACING FAULT $$planted " $(ECO_DAMAGED)/clock_spacing.log && \
	! grep '^CLOCK SPACING FAULT' $(ECO_DAMAGED)/clock_spacing.log | grep -v -F "CLOCK SPACING FAULT $$planted "
endef

metal-eco-checks: $(ECO_BUILD)/final.odb $(ECO_RELEASED)/final.v $(ECO_RELEASED)/final.def $(ECO_BUILD)/route_changes.txt
	@failed=""; \
	$(CLOCK_SPACING) $(ECO_BUILD)/final.def --released $(ECO_RELEASED)/final.def --nets $(ECO_BUILD)/route_changes.txt \
		--macros $(MACROS) > $(ECO_BUILD)/logs/clock_spacing.log 2>&1 || failed="$$failed clock-spacing"; \
	grep '^CLOCK SPACING \(closest\|PASS\|FAIL\)' $(ECO_BUILD)/logs/clock_spacing.log; \
	$(clock_spacing_damaged) || failed="$$failed clock-spacing-damaged"; \
	$(MAKE) BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/final.odb check-clocks CHECK_STAGE=final || failed="$$failed clocks"; \
	for check in scan-shift mbist-netlist; do \
		$(MAKE) BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/final.odb $$check DFT_STAGE=final \
			DFT_REFERENCE=$(ECO_RELEASED)/final.v || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "ECO CHECKS PASS"
endif

# PICTURE
# The changed region of the result: used spares, rewired cells and the wires of the changed nets,
# in a window given in um
ECO_PICTURE_WINDOW ?= 230 540 530 700

metal-eco-picture: $(ECO_BUILD)/final.def $(ECO_EDITS) scripts/picture_spares.py
	$(PINNED) $(PYTHON_EXE) scripts/picture_spares.py $(ECO_BUILD)/final.def $(ECO_BUILD)/changed_region.png --macros $(MACROS) \
		--edits $(ECO_EDITS) --window $(ECO_PICTURE_WINDOW) --width 1000
