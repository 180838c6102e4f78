# SHUFFLE-TXS build

BUILD := build
FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk

TOP_UNITS := shuffle_txs txs_distributor txs_selector txs_axil_regs txs_cfg_copy txs_status txs_reset_pipe
TOP_RTL := $(wildcard $(TOP_UNITS:%=rtl/%.sv))
SLICE_RTL := $(filter-out $(TOP_RTL),$(wildcard rtl/*.sv))
ALL_RTL := $(wildcard rtl/*.sv)

rtl_txs_slice := $(SLICE_RTL)
rtl_shuffle_txs := $(ALL_RTL)
boxes_txs_slice :=
boxes_shuffle_txs := txs_slice
clocks_txs_slice := core_clk
clocks_shuffle_txs := core_clk ctl_clk

.PHONY: all synth-slice floorplan-slice place-slice check-floorplan-slice equiv-slice synth-top gate-slice early-slice early-top bench-slice bench-top test-model test-units ci clean FORCE
.SECONDARY:
.SECONDEXPANSION:
.DELETE_ON_ERROR:

all: place-slice

synth-slice: $(BUILD)/txs_slice/synth.v
floorplan-slice: $(BUILD)/txs_slice/floorplan.odb
place-slice: $(BUILD)/txs_slice/place.odb
synth-top: $(BUILD)/shuffle_txs/synth.v

# Stamp the content of a stage's inputs
# A stamp is rewritten only when the hashes change, so a stage reruns on new content and never on a new date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Synthesis
$(BUILD)/%/synth.stamp: tools/synth.tcl constraints/%.func.sdc $$(rtl_$$*) FORCE
	$(stamp)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	$(call synthesize,$*,$(rtl_$*),$(boxes_$*))

# Layout stages
$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.v flow/floorplan.tcl flow/%/floorplan.tcl flow/%/settings.tcl constraints/%.func.sdc FORCE
	$(stamp)

$(BUILD)/%/pdn.stamp: $(BUILD)/%/floorplan.odb flow/pdn.tcl flow/%/settings.tcl FORCE
	$(stamp)

$(BUILD)/%/scan.stamp: $(BUILD)/%/pdn.odb flow/scan.tcl flow/%/settings.tcl constraints/%.func.sdc FORCE
	$(stamp)

$(BUILD)/%/place.stamp: $(BUILD)/%/scan.odb flow/place.tcl flow/%/settings.tcl constraints/%.func.sdc FORCE
	$(stamp)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp
	$(call layout_stage,$*,floorplan)

$(BUILD)/%/pdn.odb: $(BUILD)/%/pdn.stamp
	$(call layout_stage,$*,pdn)

$(BUILD)/%/scan.odb: $(BUILD)/%/scan.stamp
	$(call layout_stage,$*,scan)

$(BUILD)/%/place.odb: $(BUILD)/%/place.stamp
	$(call layout_stage,$*,place)

# Checks
check-floorplan-slice: $(BUILD)/txs_slice/place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/txs_slice/place.def --settings flow/txs_slice/settings.tcl

equiv-slice: $(BUILD)/txs_slice/place.odb
	$(call prove,txs_slice,$(BUILD)/txs_slice/place.v,$(rtl_txs_slice),$(clocks_txs_slice),$(boxes_txs_slice))

# Placement gate: unconstrained endpoints, constraints that match nothing, macros, supplies
gate-slice: $(BUILD)/txs_slice/place.odb
	$(call layout_script,txs_slice,flow/check_place.tcl,$(BUILD)/txs_slice/place.odb,$(BUILD)/txs_slice/gate.log)
	@if grep -E "WARNING STA-[0-9]+\] .*(not found|does nothing)" $(BUILD)/txs_slice/gate.log; then echo "gate: FAIL constraints match nothing"; exit 1; fi
	@grep "check:" $(BUILD)/txs_slice/gate.log

# Early sign-off of the constraints at each level
early-slice: $(BUILD)/txs_slice/place.odb
	signoff run signoff/txs_slice.toml --early $(BUILD)/txs_slice/place.def --out $(BUILD)/signoff/txs_slice.early

early-top: $(BUILD)/shuffle_txs/synth.v
	signoff run signoff/shuffle_txs.toml --early $(BUILD)/shuffle_txs/synth.v --out $(BUILD)/signoff/shuffle_txs.early

# Testbench, design and lock checks at each level
bench-slice:
	signoff run signoff/txs_slice.toml --only lock,design,bench --out $(BUILD)/signoff/txs_slice.bench

bench-top:
	signoff run signoff/shuffle_txs.toml --only lock,design,bench --out $(BUILD)/signoff/shuffle_txs.bench

# Model and unit benches
test-model:
	python3 -m pytest -q tests/model

test-units:
	python3 tests/unit/run_units.py

# Everything that runs on every landing
ci: test-model test-units bench-top bench-slice place-slice gate-slice check-floorplan-slice equiv-slice early-slice early-top

clean:
	rm -rf $(BUILD)/txs_slice $(BUILD)/shuffle_txs

FORCE:
