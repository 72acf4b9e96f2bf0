.DEFAULT_GOAL := all

# The top module, and the level that names the build, netlist, timing and sign-off folders: both levels
# have top module jujuy_sf, and each has its settings file flow/levels/LEVEL.tcl and sign-off
# configuration signoff/LEVEL.toml
TOP := jujuy_sf
LEVELS := jujuy_sf jujuy_sf_short
LEVEL ?= jujuy_sf
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL $(LEVEL) is none of $(LEVELS))
endif
BUILD := build/$(LEVEL)
LEVEL_SETTINGS := flow/levels/$(LEVEL).tcl
THREADS ?= 8
CPUS ?= 0-7
PINNED := taskset -c $(CPUS)
PYTHON ?= python3

DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
MACROS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
FLOW_COMMON := flow/settings.tcl $(LEVEL_SETTINGS) flow/libraries.tcl flow/constraints.tcl constraints/func.sdc
STAGES := floorplan macros pins scan_swap power place_global spares scan_stitch place_detail

include tools/tools.mk
include tools/dft.mk

export BUILD LEVEL MACROS THREADS
export NETLIST := $(BUILD)/synth/$(TOP).v

.PHONY: all synth signoff-level compare-lef $(STAGES) simulate equivalence early power-estimate clock-power check-floorplan picture signoff final drc-full-deck readme-picture release-picture clean FORCE
.DELETE_ON_ERROR:

all: place_detail

# CONTENT STAMPS
# A stamp holds the hashes of a step's inputs and is rewritten only when they change, so a
# step reruns when a script or an earlier result changes, not when a file is only touched
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
# Only the entries of design.json that synthesis reads count, so that a new bench run does not
# rebuild the layout
$(BUILD)/synth.design: design.json FORCE
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json; d = json.load(open("design.json")); print(json.dumps({k: d[k] for k in ("top", "files", "inc", "macros", "platform")}, sort_keys=True))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.inputs: $(BUILD)/synth.design $(DESIGN_FILES) tools/synth.tcl constraints/func.sdc FORCE
	$(call stamp,$(BUILD)/synth.design $(DESIGN_FILES) tools/synth.tcl constraints/func.sdc)

$(NETLIST): $(BUILD)/synth.inputs
	@mkdir -p $(BUILD)/logs
	$(PINNED) $(SYNTHESIZE) $(BUILD)/synth $(TOP) constraints/func.sdc $(THREADS) "$(MACROS)" $(DESIGN_FILES) \
		> $(BUILD)/logs/synth.log 2>&1 || (tail -30 $(BUILD)/logs/synth.log; exit 1)

synth: $(NETLIST)

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own database and DEF
define layout_stage
$(BUILD)/$(1).inputs: flow/$(1).tcl $(FLOW_COMMON) $(2) FORCE
	$$(call stamp,flow/$(1).tcl $(FLOW_COMMON) $(2))

$(BUILD)/$(1).odb: $(BUILD)/$(1).inputs
	@mkdir -p $(BUILD)/logs
	$(PINNED) $(PLACE_AND_ROUTE) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 || (tail -30 $(BUILD)/logs/$(1).log; exit 1)

$(1): $(BUILD)/$(1).odb
endef

$(eval $(call layout_stage,floorplan,$(NETLIST)))
$(eval $(call layout_stage,macros,$(BUILD)/floorplan.odb))
$(eval $(call layout_stage,pins,$(BUILD)/macros.odb $(shell sed -n 's/^set pin_places //p' $(LEVEL_SETTINGS))))
$(eval $(call layout_stage,scan_swap,$(BUILD)/pins.odb))
$(eval $(call layout_stage,power,$(BUILD)/scan_swap.odb))
$(eval $(call layout_stage,place_global,$(BUILD)/power.odb tools/layout_options.tcl))
$(eval $(call layout_stage,spares,$(BUILD)/place_global.odb))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/spares.odb))
$(eval $(call layout_stage,place_detail,$(BUILD)/scan_stitch.odb flow/scan_enable.tcl tools/layout_options.tcl))

include flow/backend.mk

# SIMULATION
# One run of the testbench on the RTL with the kit's SRAM models: make simulate TEST=sustained
TEST ?= sustained
SRAM_MODELS := $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v) \
	$(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_*_core_behavioral_bm_bist*.v)

# The bench ends with BENCH PASS or BENCH FAIL and the simulator exits 0 either way, so the log decides
simulate:
	@mkdir -p $(BUILD)/logs
	$(PINNED) $(SIMULATE) $(SRAM_MODELS) $(DESIGN_FILES) $(BENCH_FILES) --top jujuy_sf_tb +test=$(TEST) +period_ns=6.667 \
		> $(BUILD)/logs/simulate_$(TEST).log 2>&1 || true
	@grep -E '^BENCH (PASS|FAIL)' $(BUILD)/logs/simulate_$(TEST).log || true
	@grep -q '^BENCH PASS' $(BUILD)/logs/simulate_$(TEST).log && ! grep -q 'BENCH FAIL' $(BUILD)/logs/simulate_$(TEST).log

# CHECKS
# The placed netlist against the RTL, in functional mode
equivalence: place_detail
	$(PINNED) $(EQUIVALENCE) $(BUILD)/place_detail.v $(BUILD)/equivalence $(TOP) $(THREADS) "$(MACROS)" $(DESIGN_FILES)

early: place_detail
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/place_detail.def

check-floorplan: place_detail
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/place_detail.def --level $(LEVEL)

# Power of the sustained and power-virus workloads on the placed design, typical corner
power-estimate: $(BUILD)/power/sustained_window.vcd $(BUILD)/power/virus_window.vcd
	PLACED_DEF=$(BUILD)/place_detail.def POWER_BUILD=$(BUILD)/power WORKLOADS="sustained virus" \
		openroad -exit -no_init scripts/power_estimate.tcl > $(BUILD)/power/report.log 2>&1
	grep -A9 '^POWER' $(BUILD)/power/report.log

# Sustained power after clock-tree synthesis and before routing, on the placed netlist's activity, typical
# corner: the clock network read here is what the clock-tree settings decide
clock-power: $(BUILD)/power/sustained_window.vcd $(BUILD)/cts.odb
	PLACED_DEF=$(BUILD)/cts.def POWER_BUILD=$(BUILD)/power WORKLOADS="sustained" \
		openroad -exit -no_init scripts/power_estimate.tcl > $(BUILD)/power/clock_tree.log 2>&1
	grep -A9 '^POWER' $(BUILD)/power/clock_tree.log

picture: place_detail
	PICTURE_STAGE=place_detail PICTURE=$(BUILD)/place_detail.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl

# SIGN-OFF
# The sign-off command, then the project's own checks on the same layout; every step runs, and the
# target fails if one does. make signoff signs off every level side by side, each on its own cores at the
# same thread count, or only the level named on the command line (make signoff LEVEL=jujuy_sf_short);
# make signoff-level signs off LEVEL alone.
final: finish

# SIGNOFF_FLAGS=--release applies the release bars
SIGNOFF_FLAGS ?=

# Release 2.0 core clock period in func and mbist, as sign-off reads the constraints
CORE_PERIOD_MAX := 6.667

SIGNOFF_LEVELS ?= $(if $(filter command line,$(origin LEVEL)),$(LEVEL),$(LEVELS))
CPUS_jujuy_sf ?= 0-7
CPUS_jujuy_sf_short ?= 8-14

signoff:
	@mkdir -p build/logs
	@$(foreach level,$(SIGNOFF_LEVELS),($(MAKE) --no-print-directory LEVEL=$(level) CPUS=$(CPUS_$(level)) signoff-level \
		> build/logs/signoff_$(level).log 2>&1; echo $$? > build/logs/signoff_$(level).status) &) wait
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
		echo "=== level $$level (build/logs/signoff_$$level.log)"; \
		grep -E '^(SIGNOFF |MAKE SIGNOFF|CHECK |.*(PASS|FAIL|OPEN):)' build/logs/signoff_$$level.log; \
		[ "$$(cat build/logs/signoff_$$level.status)" = 0 ] || failed="$$failed $$level"; \
	done; \
	if [ "$(sort $(SIGNOFF_LEVELS))" = "$(sort $(LEVELS))" ]; then \
		echo "=== abstracts"; $(MAKE) --no-print-directory compare-lef || failed="$$failed abstracts"; \
	fi; \
	if [ -n "$$failed" ]; then echo "MAKE SIGNOFF FAIL:$$failed"; exit 1; fi; \
	echo "MAKE SIGNOFF PASS: $(SIGNOFF_LEVELS)"

# Release 2.0's abstract, built from its own commit in a folder of its own
RELEASE_2_0_COMMIT := 4827a42
RELEASE_2_0 := build/release_2_0
RELEASE_2_0_LEF ?= $(RELEASE_2_0)/build/jujuy_sf/final.lef
$(RELEASE_2_0)/build/jujuy_sf/final.lef:
	rm -rf $(RELEASE_2_0)
	mkdir -p $(RELEASE_2_0) build/logs
	git archive $(RELEASE_2_0_COMMIT) | tar -x -C $(RELEASE_2_0)
	$(MAKE) -C $(RELEASE_2_0) finish THREADS=$(THREADS) CPUS=$(CPUS) > build/logs/release_2_0_lef.log 2>&1 \
		|| (tail -30 build/logs/release_2_0_lef.log; exit 1)

# Level jujuy_sf's abstract against release 2.0's: the same SIZE and every pin's name, direction, use and
# shapes. The derivative's against release 2.0's: another SIZE, every pin's name, direction, layers and
# widths on the same side, north and south pins at the same x. Each comparison fails on a copy with one
# pin moved a track.
compare-lef: $(RELEASE_2_0_LEF)
	@test -f build/jujuy_sf/final.lef && test -f build/jujuy_sf_short/final.lef
	$(PYTHON) scripts/compare_lef.py $(RELEASE_2_0_LEF) build/jujuy_sf/final.lef
	$(PYTHON) tests/cases/lef_damage.py build/jujuy_sf/final.lef build/jujuy_sf/final_damaged.lef
	! $(PYTHON) scripts/compare_lef.py $(RELEASE_2_0_LEF) build/jujuy_sf/final_damaged.lef
	$(PYTHON) scripts/compare_lef.py build/jujuy_sf/final.lef build/jujuy_sf_short/final.lef --derivative
	$(PYTHON) tests/cases/lef_damage.py build/jujuy_sf_short/final.lef build/jujuy_sf_short/final_damaged.lef
	! $(PYTHON) scripts/compare_lef.py build/jujuy_sf/final.lef build/jujuy_sf_short/final_damaged.lef --derivative

signoff-level: place_detail finish gds
	@failed=""; \
	signoff run signoff/$(LEVEL).toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	$(PYTHON) scripts/check_period.py build/signoff/$(LEVEL)/timing --max-ns $(CORE_PERIOD_MAX) || failed="$$failed period"; \
	$(MAKE) check-floorplan || failed="$$failed floorplan"; \
	$(MAKE) check-clocks CHECK_STAGE=final || failed="$$failed clocks"; \
	$(MAKE) check-clocks-damaged || failed="$$failed clocks-damaged"; \
	$(MAKE) dft-checks DFT_STAGE=final || failed="$$failed dft"; \
	$(MAKE) equivalence-final || failed="$$failed equivalence"; \
	$(MAKE) power-checks ROUTED=$(BUILD) || failed="$$failed power"; \
	if [ -n "$$failed" ]; then echo "MAKE SIGNOFF FAIL ($(LEVEL)):$$failed"; exit 1; fi; \
	echo "MAKE SIGNOFF PASS ($(LEVEL))"

# The kit's whole DRC deck, extra rules included, on one core for about 70 minutes: a copy of the
# configuration that differs only in extra_rules
drc-full-deck: gds
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/$(LEVEL).toml > build/$(LEVEL)_full_deck.toml
	grep -q '^extra_rules = true$$' build/$(LEVEL)_full_deck.toml
	signoff run build/$(LEVEL)_full_deck.toml --only drc -j 1 --out build/signoff/drc_full_deck_$(LEVEL)

# Small picture of the final layout for the README
readme-picture: $(BUILD)/final.def flow/picture.tcl
	PICTURE_STAGE=final PICTURE_WIDTH=420 PICTURE=runs/layout_small.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init flow/picture.tcl > $(BUILD)/logs/readme_picture.log 2>&1

# Final layout with the spare clusters marked and named. RELEASE_DEF may name the final DEF of another build.
RELEASE_DEF ?= $(BUILD)/final.def
RELEASE_PICTURE ?= runs/release_1_2.png
release-picture: $(RELEASE_DEF) scripts/picture_spares.py scripts/eco_assign.py
	$(PINNED) $(PYTHON_EXE) scripts/picture_spares.py $(RELEASE_DEF) $(RELEASE_PICTURE) --macros $(MACROS)

clean:
	rm -rf $(BUILD)

FORCE:

include tools/power.mk
include tools/equivalence.mk
include flow/handoff.mk
include flow/metal_eco.mk
