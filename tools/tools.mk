# Tool commands of the flow. Scripts outside this folder speak of synthesis,
# layout, simulation and equivalence, and reach the tools only through these.

THREADS ?= 8
export THREADS

# SYNTHESIS
# $(1) is the level's build folder, which takes the run record.
SYNTH = gatesyn --run-record $(1)/synth.run.json tools/synth.tcl
SYNTH_EFFORT ?= high
SYNTH_LEAK_PRICE ?= 0.15

# LAYOUT
# Stage scripts source LAYOUT_HOOKS for the steps that need the tool's own
# commands.
PNR = laypnr -exit
LAYOUT_HOOKS := tools/layout.tcl
export LAYOUT_HOOKS

# SIMULATION AND EQUIVALENCE
SIM = poppy
EQUIV = eqcheck

# A four-state run of a bench: $(1) is its top module and $(2) a file that
# lists its sources. The simulator runs in four states unless told otherwise.
SIM_FOUR_STATE = $(SIM) sim -f $(2) --top $(1)

# The idle-power bench on the final netlists, compiled with Verilator's
# options by the simulator.
IDLE_SIMULATOR = $(SIM) verilate

# VERSIONS
# Part of every stage's stamp, so that a new tool reruns the flow.
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version)

# TOOLS PRESENT
# Fails when a tool that the flow names here is not installed.
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool > /dev/null || { echo "FAIL: $$tool is not installed on this machine"; exit 1; }; \
	done
