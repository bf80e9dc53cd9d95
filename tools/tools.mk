# TOOL COMMANDS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# The layout stages in flow/flow.mk run each script through PNR_RUN.
PNR_RUN = $(PNR) -exit

# SETTINGS
ANALYZERS ?= 10
THREADS ?= 8
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
NETLIST ?= $(SYNTH_DIR)/corby_ra.v

# SYNTHESIS
# One run gives the netlist, its stages for the equivalence check, and the cell and area reports.
SYNTH_INPUTS := tools/synth.tcl design.json $(wildcard rtl/*.v) $(wildcard constraints/*.sdc)

.PHONY: synth
synth: $(NETLIST)

$(NETLIST): $(SYNTH_INPUTS)
	@mkdir -p $(SYNTH_DIR)
	env ANALYZERS=$(ANALYZERS) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	    /usr/bin/time -f "%e s %M kB" -o $(SYNTH_DIR)/synth.time \
	    $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
