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

# The top reads the slice as a hardened block through its views
SLICE_LEF ?= $(BUILD)/txs_slice/views/txs_slice.lef
SLICE_LIB ?= $(BUILD)/txs_slice/views/txs_slice_slow.lib
SLICE_INSERTION ?= $(SLICE_LIB:.lib=.insertion)
export SLICE_LEF SLICE_LIB SLICE_INSERTION

.PHONY: all synth-slice floorplan-slice place-slice cts-slice route-slice gds-slice views-slice check-floorplan-slice equiv-slice synth-top floorplan-top pdn-top place-top bumps-top cts-top route-top eco-top gds-top gate-slice early-slice early-top bench-slice bench-top bench-both test-model test-units ci clean FORCE
.SECONDARY:
.SECONDEXPANSION:
.DELETE_ON_ERROR:

all: place-slice

synth-slice: $(BUILD)/txs_slice/synth.v
floorplan-slice: $(BUILD)/txs_slice/floorplan.odb
place-slice: $(BUILD)/txs_slice/place.odb
cts-slice: $(BUILD)/txs_slice/cts.odb
route-slice: $(BUILD)/txs_slice/final.odb
gds-slice: $(BUILD)/txs_slice/final.gds
views-slice: $(foreach corner,slow fast typical,$(BUILD)/txs_slice/views/txs_slice_$(corner).lib)
synth-top: $(BUILD)/shuffle_txs/synth.v
floorplan-top: $(BUILD)/shuffle_txs/floorplan.odb
pdn-top: $(BUILD)/shuffle_txs/pdn.odb
place-top: $(BUILD)/shuffle_txs/place.odb
bumps-top: signoff/shuffle_txs.bumps.toml
cts-top: $(BUILD)/shuffle_txs/cts.odb
route-top: $(BUILD)/shuffle_txs/final.odb
eco-top: $(BUILD)/shuffle_txs/eco.odb
gds-top: $(BUILD)/shuffle_txs/final.gds

# Stamp the content of a stage's inputs
# A stamp is rewritten only when the hashes change, so a stage reruns on new content and never on a new date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(stamp_extra) > $@.new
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

$(BUILD)/%/cts.stamp: $(BUILD)/%/place.odb flow/cts.tcl flow/scan_order.tcl flow/%/settings.tcl constraints/%.func.sdc $(LAYOUT_HOOK_FILES) FORCE
	$(stamp)

$(BUILD)/%/route.stamp: $(BUILD)/%/cts.odb flow/route.tcl flow/%/settings.tcl constraints/%.func.sdc $(LAYOUT_HOOK_FILES) FORCE
	$(stamp)

# Top stages also hash the slice's views and the top's own parts of shared stages
# The views are hashed through stamp_extra, not listed as prerequisites, so that a top stage never
# rebuilds the slice: build the slice's views first (views-slice).
$(BUILD)/shuffle_txs/floorplan.stamp: private stamp_extra = $(SLICE_LEF)
$(BUILD)/shuffle_txs/pdn.stamp: flow/shuffle_txs/pdn.tcl
$(BUILD)/shuffle_txs/place.stamp: flow/shuffle_txs/place_report.tcl
$(BUILD)/shuffle_txs/place.stamp: private stamp_extra = $(wildcard $(SLICE_LIB))
$(BUILD)/shuffle_txs/cts.stamp: flow/shuffle_txs/cts.tcl flow/shuffle_txs/clock_trunk.tcl flow/shuffle_txs/clock_balance.tcl
$(BUILD)/shuffle_txs/cts.stamp: private stamp_extra = $(wildcard $(SLICE_LIB) $(SLICE_LIB:_slow.lib=_fast.lib)) $(SLICE_INSERTION)
$(BUILD)/shuffle_txs/gds.stamp: private stamp_extra = $(wildcard $(BUILD)/txs_slice/final.gds)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp
	$(call layout_stage,$*,floorplan)

$(BUILD)/%/pdn.odb: $(BUILD)/%/pdn.stamp
	$(call layout_stage,$*,pdn)

$(BUILD)/%/scan.odb: $(BUILD)/%/scan.stamp
	$(call layout_stage,$*,scan)

$(BUILD)/%/place.odb: $(BUILD)/%/place.stamp
	$(call layout_stage,$*,place)

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.stamp
	$(call layout_stage,$*,cts)

# The top builds its own trunk and taps ahead of the tree builder
$(BUILD)/shuffle_txs/cts.odb: $(BUILD)/shuffle_txs/cts.stamp
	$(call layout_script,shuffle_txs,flow/shuffle_txs/cts.tcl,$(BUILD)/shuffle_txs/place.odb,$(BUILD)/shuffle_txs/cts.log)
	grep -E "^(trunk|balance|cts):" $(BUILD)/shuffle_txs/cts.log

# The routing stage also writes final.def and final.v
$(BUILD)/%/final.odb: $(BUILD)/%/route.stamp
	$(call layout_stage,$*,route)

# Timing ECO of the top on its routed database
$(BUILD)/shuffle_txs/eco.stamp: private stamp_extra = $(SLICE_INSERTION)
$(BUILD)/shuffle_txs/eco.stamp: $(BUILD)/shuffle_txs/final.odb flow/eco.tcl flow/shuffle_txs/clock_eco.tcl flow/shuffle_txs/settings.tcl constraints/shuffle_txs.func.sdc $(LAYOUT_HOOK_FILES) FORCE
	$(stamp)

$(BUILD)/shuffle_txs/eco.odb: $(BUILD)/shuffle_txs/eco.stamp
	$(call layout_stage,shuffle_txs,eco)
	grep "^eco:" $(BUILD)/shuffle_txs/eco.log

# GDS
# The top streams the database of its ECO.
$(BUILD)/shuffle_txs/gds.stamp: $(BUILD)/shuffle_txs/eco.odb
$(BUILD)/shuffle_txs/final.gds: private layout_def = $(BUILD)/shuffle_txs/eco.def
$(BUILD)/%/gds.stamp: $(BUILD)/%/final.odb flow/gds.py flow/%/settings.tcl FORCE
	$(stamp)

$(BUILD)/%/final.gds: $(BUILD)/%/gds.stamp
	PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -rd settings=flow/$*/settings.tcl -rd def_file=$(or $(layout_def),$(BUILD)/$*/final.def) \
		-rd gds_file=$@ -r flow/gds.py > $(BUILD)/$*/gds.log 2>&1 || (tail -20 $(BUILD)/$*/gds.log; exit 1)
	grep "^gds:" $(BUILD)/$*/gds.log

# Views, one corner a session
$(BUILD)/%/views.stamp: $(BUILD)/%/final.odb flow/views.tcl flow/%/settings.tcl constraints/%.func.sdc FORCE
	$(stamp)

$(BUILD)/txs_slice/views/txs_slice_%.lib: $(BUILD)/txs_slice/views.stamp
	$(call layout_views,txs_slice,$*)

# Each corner's session also writes the slice's mean clock insertion at that corner
$(BUILD)/txs_slice/views/txs_slice_%.insertion: $(BUILD)/txs_slice/views/txs_slice_%.lib ;

# Bump feed points of the top's supplies, for the static drop at sign-off
# The file is committed, so that sign-off reads the same feed points before the top is built.
signoff/shuffle_txs.bumps.toml: $(BUILD)/shuffle_txs/pdn.odb scripts/bump_sources.py flow/shuffle_txs/settings.tcl
	python3 scripts/bump_sources.py --def $(BUILD)/shuffle_txs/pdn.def --settings flow/shuffle_txs/settings.tcl --out $@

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

# Testbench, coverage, mutant, design and lock checks at each level
SIGNOFF_JOBS ?= 7

bench-slice:
	signoff run signoff/txs_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/txs_slice.bench

bench-top:
	signoff run signoff/shuffle_txs.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/shuffle_txs.bench

# Run both levels' bench and mutant checks side by side
bench-both:
	$(MAKE) -j 2 bench-top bench-slice

# Model and unit benches
test-model:
	python3 -m pytest -q tests/model

test-units:
	python3 tests/unit/run_units.py

# Everything that runs on every landing
ci: test-model test-units bench-both place-slice gate-slice check-floorplan-slice equiv-slice early-slice early-top

# Every level to GDS, then the whole sign-off of each level and the project's own checks
# The slice's sign-off runs beside the top's layout, and the top's sign-off comes last, because its
# levels check reads the slice's report.
.PHONY: signoff signoff-slice signoff-top layout layout-slice layout-top own-checks
layout: layout-slice layout-top
layout-slice: gds-slice views-slice
layout-top: gds-top bumps-top

# Give SIGNOFF_FLAGS=--record to renew runs/signoff.csv, or --release for the release bars
SIGNOFF_FLAGS ?=
SLICE_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)
TOP_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)

signoff-slice: gds-slice views-slice
	signoff run signoff/txs_slice.toml -j $(SLICE_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/txs_slice

signoff-top: gds-top bumps-top
	signoff run signoff/shuffle_txs.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/shuffle_txs

own-checks: check-slvt-top check-outline-top check-clock check-clock-slice scan-sim-slice scan-sim-top xcheck-slice xcheck-top

signoff:
	$(MAKE) layout-slice
	status=0; \
	$(MAKE) -j 2 signoff-slice layout-top || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/txs_slice $(BUILD)/shuffle_txs

FORCE:

# Project checks beside sign-off
# They read the routed databases and the sign-off extraction by default. Give SLICE_STAGE=place
# (or TOP_STAGE) to run them on an earlier stage.
CHECKS ?= $(BUILD)/checks
SLICE_STAGE ?= final
TOP_STAGE ?= eco
SIGNOFF_OUT ?= $(BUILD)/signoff

.PHONY: check-slvt check-slvt-top check-outline check-outline-top check-clock check-clock-slice scan-sim-slice scan-sim-top xcheck-slice xcheck-top

check-slvt:
	python3 scripts/check_slvt.py $(BUILD)/txs_slice/$(SLICE_STAGE).def

check-slvt-top:
	python3 scripts/check_slvt.py $(BUILD)/shuffle_txs/$(TOP_STAGE).def $(BUILD)/txs_slice/$(SLICE_STAGE).def

check-outline:
	python3 scripts/check_outline.py --slice $(BUILD)/txs_slice/$(SLICE_STAGE).def

check-outline-top:
	python3 scripts/check_outline.py --slice $(BUILD)/txs_slice/$(SLICE_STAGE).def --top $(BUILD)/shuffle_txs/$(TOP_STAGE).def

# Clock tree and flat timing, one session a corner
# Both corners always run and print their figures, and the target fails after them if either failed.
# CLOCK_FROM=signoff reads the netlists and extraction of the sign-off runs, as a release does.
# CLOCK_FROM=flow reads the flow's own databases: the top at TOP_STAGE and the slice at SLICE_STAGE.
# At TOP_STAGE=cts the top's netlist is written from cts.odb and its wires are estimated from the
# placement, while the routed stages read the flow's extraction.
CLOCK_FROM ?= signoff
CLOCK_WORK := $(CHECKS)/clock/$(if $(filter flow,$(CLOCK_FROM)),$(TOP_STAGE),signoff)
ifeq ($(CLOCK_FROM),flow)
ifeq ($(TOP_STAGE),cts)
clock_views = TOP_NETLIST=$(CLOCK_WORK)/shuffle_txs.v TOP_SPEF=$(CLOCK_WORK)/shuffle_txs.spef TOP_ESTIMATED=1
else
clock_views = TOP_NETLIST=$(BUILD)/shuffle_txs/$(TOP_STAGE).v TOP_SPEF=$(BUILD)/shuffle_txs/$(TOP_STAGE).spef
endif
clock_views += SLICE_NETLIST=$(BUILD)/txs_slice/$(SLICE_STAGE).v SLICE_SPEF=$(BUILD)/txs_slice/$(SLICE_STAGE).spef
else
clock_views = TOP_NETLIST=$(SIGNOFF_OUT)/shuffle_txs/layout/final.v SLICE_NETLIST=$(SIGNOFF_OUT)/txs_slice/layout/final.v \
	TOP_PARASITICS=$(SIGNOFF_OUT)/shuffle_txs/parasitics SLICE_PARASITICS=$(SIGNOFF_OUT)/txs_slice/parasitics
endif

.PHONY: check-clock-corner check-clock-views

check-clock:
	@status=0; \
	if [ "$(CLOCK_FROM)-$(TOP_STAGE)" = flow-cts ]; then $(MAKE) --no-print-directory check-clock-views || exit 1; fi; \
	$(MAKE) --no-print-directory check-clock-corner CORNER=slow || status=1; \
	$(MAKE) --no-print-directory check-clock-corner CORNER=fast || status=1; \
	if [ $$status -ne 0 ]; then echo "clock: FAIL at one corner or both, see $(CLOCK_WORK)"; fi; \
	exit $$status

check-clock-corner:
	$(call layout_check,scripts/check_clock_tree.tcl,SCOPE=flat CORNER=$(CORNER) WORK=$(CLOCK_WORK) \
		$(clock_views),$(CLOCK_WORK)/flat_$(CORNER).log)

# Write the top's netlist and wire estimate from its clock tree database
# Like the other checks, this reads the database as it stands and never builds it.
check-clock-views:
	$(call layout_check,scripts/database_netlist.tcl,LEVEL=shuffle_txs DATABASE=$(BUILD)/shuffle_txs/cts.odb WORK=$(CLOCK_WORK),$(CLOCK_WORK)/netlist.log)

check-clock-slice:
	$(call layout_check,scripts/check_clock_tree.tcl,SCOPE=slice CORNER=slow WORK=$(CHECKS)/clock \
		DATABASE=$(BUILD)/txs_slice/$(SLICE_STAGE).odb,$(CHECKS)/clock/slice_slow.log)
	$(call layout_check,scripts/check_clock_tree.tcl,SCOPE=slice CORNER=fast WORK=$(CHECKS)/clock \
		DATABASE=$(BUILD)/txs_slice/$(SLICE_STAGE).odb,$(CHECKS)/clock/slice_fast.log)

# Scan shift through every chain
scan-sim-slice:
	python3 scripts/scan_shift_sim.py $(BUILD)/txs_slice/$(SLICE_STAGE).v --work $(CHECKS)/scan/txs_slice --clocks core_clk

scan-sim-top:
	python3 scripts/scan_shift_sim.py $(BUILD)/shuffle_txs/$(TOP_STAGE).v $(BUILD)/txs_slice/$(SLICE_STAGE).v \
		--work $(CHECKS)/scan/shuffle_txs --clocks core_clk,ctl_clk

# Unknown control outputs after reset
xcheck-slice:
	python3 scripts/xcheck_sim.py $(BUILD)/txs_slice/synth.v --bench xcheck_slice_tb --work $(CHECKS)/xcheck/txs_slice

xcheck-top:
	python3 scripts/xcheck_sim.py $(BUILD)/shuffle_txs/synth.v $(BUILD)/txs_slice/synth.v --bench xcheck_top_tb --work $(CHECKS)/xcheck/shuffle_txs

# Rev B
# Rev B is an I/O ECO on rev A's routed top and builds into a folder of its own. Rev A's database is
# hashed through stamp_extra, not listed as a prerequisite, so that no rev B target rebuilds rev A:
# build rev A first (make eco-top), and rev B follows any new rev A database.
REVB := $(BUILD)/shuffle_txs_revb
REV_A_DATABASE ?= $(BUILD)/shuffle_txs/eco.odb

.PHONY: eco-revb gds-revb equiv-revb check-clock-revb signoff-revb release

eco-revb: $(REVB)/final.odb
gds-revb: $(REVB)/final.gds

$(REVB)/eco.stamp: private stamp_extra = $(REV_A_DATABASE)
$(REVB)/eco.stamp: flow/eco_revb.tcl flow/shuffle_txs/revb_pins.tcl flow/shuffle_txs/revb_settings.tcl \
		flow/shuffle_txs/settings.tcl constraints/shuffle_txs.func_revb.sdc $(LAYOUT_HOOK_FILES) $(ECO_HOOK_FILES) FORCE
	$(stamp)

$(REVB)/final.odb: $(REVB)/eco.stamp
	OUT_DIR=$(REVB) $(LAYOUT_HOOKS) $(ECO_HOOKS) $(call layout_script,shuffle_txs,flow/eco_revb.tcl,$(REV_A_DATABASE),$(REVB)/eco.log)
	grep "^revb:" $(REVB)/eco.log

# Sign off rev B in its own configuration
signoff-revb: gds-revb
	signoff run signoff/shuffle_txs_revb.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/shuffle_txs_revb

# Release both revisions under the release bars
# Rev B's sign-off reads rev A's routed top and the slice's report, so it runs last.
release:
	status=0; \
	$(MAKE) signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) gds-revb equiv-revb check-clock-revb || status=1; \
	$(MAKE) signoff-revb SIGNOFF_FLAGS=--release || status=1; \
	exit $$status

$(REVB)/gds.stamp: private stamp_extra = $(wildcard $(BUILD)/txs_slice/final.gds)
$(REVB)/gds.stamp: $(REVB)/final.odb flow/gds.py flow/shuffle_txs/settings.tcl FORCE
	$(stamp)

$(REVB)/final.gds: $(REVB)/gds.stamp
	PLATFORM_DIR=$(PLATFORM_DIR) $(PIN) klayout -zz -rd settings=flow/shuffle_txs/settings.tcl -rd def_file=$(REVB)/final.def \
		-rd gds_file=$@ -r flow/gds.py > $(REVB)/gds.log 2>&1 || (tail -20 $(REVB)/gds.log; exit 1)
	grep "^gds:" $(REVB)/gds.log

# Rev B's netlist against the unchanged RTL, scan held inactive
equiv-revb: $(REVB)/final.odb
	$(call prove,shuffle_txs,$(REVB)/final.v,$(rtl_shuffle_txs),$(clocks_shuffle_txs),$(boxes_shuffle_txs),$(REVB)/equivalence)

# Clock sink arrivals of both revisions at the slow corner, within 3 ps
REV_A_SPEF ?= $(BUILD)/shuffle_txs/eco.spef
REV_B_DATABASE ?= $(REVB)/final.odb
REV_B_SPEF ?= $(REVB)/final.spef

check-clock-revb:
	$(call layout_check,scripts/clock_sinks.tcl,DATABASE=$(REV_A_DATABASE) PARASITICS=$(REV_A_SPEF) \
		SDC=constraints/shuffle_txs.func.sdc SINKS=$(CHECKS)/revb/rev_a_sinks.tsv,$(CHECKS)/revb/rev_a_sinks.log)
	$(call layout_check,scripts/clock_sinks.tcl,DATABASE=$(REV_B_DATABASE) PARASITICS=$(REV_B_SPEF) \
		SDC=constraints/shuffle_txs.func_revb.sdc SINKS=$(CHECKS)/revb/rev_b_sinks.tsv,$(CHECKS)/revb/rev_b_sinks.log)
	python3 scripts/compare_clock_sinks.py $(CHECKS)/revb/rev_a_sinks.tsv $(CHECKS)/revb/rev_b_sinks.tsv --limit 3.0

# Hand-off views of both revisions: GDS, LEF abstract, Liberty and SPEF at the slow and fast corners,
# netlist and the SDC of each mode
# Like rev B, the views hash the routed databases rather than depend on them: build both revisions first.
HANDOFF := $(BUILD)/handoff
handoff_database_rev_a := $(REV_A_DATABASE)
handoff_def_rev_a := $(REV_A_DATABASE:.odb=.def)
handoff_modes_rev_a := func shift
handoff_database_rev_b := $(REVB)/final.odb
handoff_def_rev_b := $(REVB)/final.def
handoff_modes_rev_b := func_revb shift_revb

.PHONY: handoff

handoff: $(HANDOFF)/rev_a/views.done $(HANDOFF)/rev_b/views.done

$(HANDOFF)/%/inputs.stamp: private stamp_extra = $(handoff_database_$*) $(handoff_def_$*) $(wildcard $(BUILD)/txs_slice/final.gds)
$(HANDOFF)/%/inputs.stamp: flow/handoff.tcl flow/gds.py flow/shuffle_txs/settings.tcl constraints/shuffle_txs.$$(firstword $$(handoff_modes_$$*)).sdc \
		constraints/shuffle_txs.$$(lastword $$(handoff_modes_$$*)).sdc FORCE
	$(stamp)

# Run one hand-off session: $(1) revision, $(2) corner, $(3) mode, $(4) views
define handoff_session
	OUT_DIR=$(HANDOFF)/$(1) CORNER=$(2) MODE=$(3) SDC=constraints/shuffle_txs.$(3).sdc VIEWS="$(4)" \
	$(call layout_script,shuffle_txs,flow/handoff.tcl,$(handoff_database_$(1)),$(HANDOFF)/$(1)/work/$(2)_$(3).log)
	grep "^handoff:" $(HANDOFF)/$(1)/work/$(2)_$(3).log
endef

# Each revision's views are made in one recipe, one session a corner, then the second mode's SDC on the
# slow corner's extraction, then the GDS.
$(HANDOFF)/%/views.done: $(HANDOFF)/%/inputs.stamp
	mkdir -p $(HANDOFF)/$*/work
	$(call handoff_session,$*,slow,$(firstword $(handoff_modes_$*)),spef lib sdc netlist lef)
	$(call handoff_session,$*,fast,$(firstword $(handoff_modes_$*)),spef lib)
	$(call handoff_session,$*,slow,$(lastword $(handoff_modes_$*)),sdc)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PIN) klayout -zz -rd settings=flow/shuffle_txs/settings.tcl -rd def_file=$(handoff_def_$*) \
		-rd gds_file=$(HANDOFF)/$*/shuffle_txs.gds -r flow/gds.py > $(HANDOFF)/$*/work/gds.log 2>&1 || (tail -20 $(HANDOFF)/$*/work/gds.log; exit 1)
	grep "^gds:" $(HANDOFF)/$*/work/gds.log
	touch $@

# Timing models against sign-off at a few ports of each interface
# Each revision's models are read in a wrapper, with the port delays counted from sign-off's reference
# arrival, and their slack is set beside sign-off's own.
MODEL_TIMING_rev_a ?= $(SIGNOFF_OUT)/shuffle_txs/timing/func
MODEL_TIMING_rev_b ?= $(SIGNOFF_OUT)/shuffle_txs_revb/timing/func_revb

.PHONY: check-models

define compare_model
	python3 scripts/model_ports.py prepare --timing $(MODEL_TIMING_$(1)) --netlist $(HANDOFF)/$(1)/shuffle_txs.v --work $(CHECKS)/models/$(1)
	$(call layout_check,scripts/model_ports.tcl,WORK=$(CHECKS)/models/$(1) CORNER=slow MODEL=$(HANDOFF)/$(1)/shuffle_txs_slow.lib,$(CHECKS)/models/$(1)/slow.log)
	$(call layout_check,scripts/model_ports.tcl,WORK=$(CHECKS)/models/$(1) CORNER=fast MODEL=$(HANDOFF)/$(1)/shuffle_txs_fast.lib,$(CHECKS)/models/$(1)/fast.log)
	python3 scripts/model_ports.py compare --timing $(MODEL_TIMING_$(1)) --work $(CHECKS)/models/$(1)
endef

check-models:
	$(call compare_model,rev_a)
	$(call compare_model,rev_b)

# Layout pictures of the routed levels, drawn up to M3
.PHONY: pictures
pictures:
	klayout -zz -rd gds_file=$(BUILD)/shuffle_txs/final.gds -rd png_file=doc/images/shuffle_txs_routed.png \
		-rd width=600 -rd hide_from_layer=40 -r scripts/layout_picture.py
	klayout -zz -rd gds_file=$(BUILD)/txs_slice/final.gds -rd png_file=doc/images/txs_slice_routed.png \
		-rd width=300 -rd hide_from_layer=40 -r scripts/layout_picture.py
