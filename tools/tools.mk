# Tool commands of the flow. Scripts outside this folder speak of synthesis,
# layout, simulation and equivalence, and reach the tools only through these.

THREADS ?= 8
export THREADS

# SYNTHESIS
SYNTH = gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl
SYNTH_EFFORT ?= high
SYNTH_LEAK_PRICE ?= 0.15

# LAYOUT
PNR = laypnr -exit

# SIMULATION AND EQUIVALENCE
SIM = poppy
EQUIV = eqcheck

# VERSIONS
# Part of every stage's stamp, so that a new tool reruns the flow.
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version)
