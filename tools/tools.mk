# TOOL COMMANDS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# The layout stages in flow/flow.mk run each script through PNR_RUN. Detailed routing takes the
# router's own options from PNR_ROUTE_HOOK, and the ECO stages from PNR_ECO_HOOK.
PNR_RUN = $(PNR) -exit
PNR_ECO_HOOK := tools/eco_hooks.tcl
PNR_ROUTE_HOOK := tools/route_hooks.tcl
# The ECO hook takes its routing options from the route hook, so the ECO stages' stamps list both.
PNR_ECO_HOOK_FILES := $(PNR_ECO_HOOK) $(PNR_ROUTE_HOOK)

# Versions join the input stamps, so that a new release of a tool redoes its stages.
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null | head -1)

# SETTINGS
ANALYZERS ?= 10
THREADS ?= 8
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
NETLIST ?= $(SYNTH_DIR)/corby_ra.v

# SYNTHESIS
# One run gives the netlist, its stages for the equivalence check, and the cell and area reports.
# The netlist follows the stamp of its inputs, which flow/flow.mk keeps.
# RTL_SOURCES are release 1.0's. DESIGN names the design file whose RTL is synthesized; a speed
# grade names its own. CORE_PERIOD, when set, reaches the constraints through the environment.
DESIGN ?= design.json
RTL_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SYNTH_INPUTS := tools/synth.tcl $(DESIGN) $(SYNTH_RTL) constraints/func.sdc constraints/clocks.sdc \
    constraints/ports.sdc constraints/crossings.sdc /opt/signoff/sdc.tcl
SYNTH_SETTINGS := ANALYZERS=$(ANALYZERS) $(SYNTH_VERSION)$(if $(CORE_PERIOD), CORE_PERIOD=$(CORE_PERIOD))

.PHONY: synth
synth: $(NETLIST)

$(NETLIST): $(SYNTH_DIR)/inputs.stamp
	@mkdir -p $(SYNTH_DIR)
	env ANALYZERS=$(ANALYZERS) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_SOURCES="$(SYNTH_RTL)" \
	    $(if $(CORE_PERIOD),CORE_PERIOD=$(CORE_PERIOD)) /usr/bin/time -f "%e s %M kB" -o $(SYNTH_DIR)/synth.time \
	    $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
