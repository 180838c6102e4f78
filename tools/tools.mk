# Tool commands

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
CORES ?= 0-3
PIN := taskset -c $(CORES)

# Synthesize a level: $(1) level, $(2) RTL files, $(3) partitions kept as boxes
define synthesize
	mkdir -p $(BUILD)/$(1)/synth
	DESIGN=$(1) SYNTH_DIR=$(BUILD)/$(1)/synth SYNTH_NETLIST=$(BUILD)/$(1)/synth.v RTL_FILES="$(2)" BLACKBOXES="$(3)" \
	SDC_FILE=constraints/$(1).func.sdc THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PIN) gatesyn tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 || (tail -20 $(BUILD)/$(1)/synth.log; exit 1)
	grep -E "FLOW-040|^wns|^tns|^area" $(BUILD)/$(1)/synth.log
endef

# Hooks that give the layout stages the router's own options
LAYOUT_HOOK_FILES := tools/hooks/pre_cts.tcl tools/hooks/pre_route.tcl
LAYOUT_HOOKS := PRE_CTS_TCL=tools/hooks/pre_cts.tcl PRE_ROUTE_TCL=tools/hooks/pre_route.tcl

# Hooks of the ECO's repair, apart from the stages' hooks so that no stage stamp changes with them
ECO_HOOK_FILES := tools/hooks/eco_repair.tcl
ECO_HOOKS := ECO_REPAIR_TCL=tools/hooks/eco_repair.tcl

# Run one layout stage: $(1) level, $(2) stage
define layout_stage
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_HOOKS) \
	$(PIN) laypnr -threads $(THREADS) -no_splash -exit flow/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 || (tail -20 $(BUILD)/$(1)/$(2).log; exit 1)
	grep -E "^(floorplan|scan|place|cts|route):" $(BUILD)/$(1)/$(2).log || true
endef

# Write one corner's views of a level: $(1) level, $(2) corner
define layout_views
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(2) \
	$(PIN) laypnr -threads $(THREADS) -no_splash -exit flow/views.tcl > $(BUILD)/$(1)/views_$(2).log 2>&1 || (tail -20 $(BUILD)/$(1)/views_$(2).log; exit 1)
	grep -E "^views:" $(BUILD)/$(1)/views_$(2).log
endef

# Prove a netlist equal to the RTL: $(1) level, $(2) netlist, $(3) RTL files, $(4) clocks, $(5) boxes,
# $(6) working folder (default the level's eqcheck/)
define prove
	DESIGN=$(1) NETLIST=$(2) RTL_FILES="$(3)" CLOCKS="$(4)" BLACKBOXES="$(5)" \
	STAGES=$(BUILD)/$(1)/synth/stages WORK=$(or $(6),$(BUILD)/$(1)/eqcheck) \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	$(PIN) tools/eqcheck.sh
endef

# Run a layout script on a database: $(1) level, $(2) script, $(3) database, $(4) log
define layout_script
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) DATABASE=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PIN) laypnr -threads $(THREADS) -no_splash -exit $(2) > $(4) 2>&1 || (grep -E "check:|Error|ERROR" $(4); exit 1)
endef

# Build and run a unit bench in the simulator: $(1) top, $(2) file list, $(3) folder
define unit_poppy
	mkdir -p $(3)
	$(PIN) poppy sim -f $(2) --top $(1) --seed 1 > $(3)/poppy.log 2>&1 || (tail -20 $(3)/poppy.log; exit 1)
	tail -3 $(3)/poppy.log
endef

# Simulator command of the netlist benches; the scripts fill in {files} and {top}
SIMULATE_NETLIST = $(PIN) poppy sim --seed 1 -nospecify -f {files} --top {top}
export SIMULATE_NETLIST

# Run a check script in the layout tool: $(1) script, $(2) environment, $(3) log
define layout_check
	mkdir -p $(dir $(3))
	$(2) PLATFORM_DIR=$(PLATFORM_DIR) $(PIN) laypnr -threads $(THREADS) -no_splash -exit $(1) > $(3) 2>&1; \
	status=$$?; grep -E "^[a-z]+:|Error" $(3); exit $$status
endef
