# TOOL COMMANDS
# The rest of the build names no tool: it calls the variables below.
SYNTH_EXE   ?= $(shell command -v gatesyn)
PNR_EXE     ?= $(shell command -v laypnr)
EQCHECK_EXE ?= $(shell command -v eqcheck)
SIM_EXE     ?= $(shell command -v poppy)

# synthesis script, settings from the environment
SYNTH_RUN    = $(SYNTH_EXE) tools/synth.tcl

# the same for the ECO: SYNTH_CHOICES writes how the operators were built,
# SYNTH_LIKE builds them as such a file tells, SYNTH_WORDS writes the
# word-level reference
SYNTH_ECO_RUN = $(SYNTH_EXE) tools/synth_eco.tcl

# equivalence of a routed netlist with a word-level reference from synthesis
EQUIV_WORDS_RUN = tools/eqcheck_words.sh

# a Tcl script in the router, in batch
PNR_RUN      = $(PNR_EXE) -no_splash -no_init -threads $(THREADS) -exit

# equivalence of the last flow netlist against the RTL
EQUIV_RUN  = tools/eqcheck.sh

# a netlist testbench in four states and without timing, given a file list and a top
NETLIST_SIM_RUN = $(SIM_EXE) sim -nospecify --threads 1 --build-threads 1

export SYNTH_EXE PNR_EXE EQCHECK_EXE SIM_EXE

# an RTL testbench in four states, from unknown registers and memories
RTL_SIM_RUN = $(SIM_EXE) sim --seed 1 --threads 1 --build-threads 2

# the same in two states, from a random start state of the design drawn from
# the seed given as the first argument: $(call RTL_SIM_FROM_STATE,N)
RTL_SIM_FROM_STATE = $(SIM_EXE) sim --seed 1 --threads 1 --build-threads 2 --two-state=random:$(1) --two-state-module dogfish_beq

# the lines of a synthesis log that give the netlist's size, the timing
# estimate and, after SYNTH_LIKE, how many operators followed the earlier run
SYNTH_SUMMARY = grep -E "FLOW-040|FLOW-063|^cells|^registers|^area"

# a netlist testbench in two states, from a random start state of the design
# drawn from the seed given as the first argument
NETLIST_SIM_FROM_STATE = $(SIM_EXE) sim -nospecify --threads 1 --build-threads 1 --two-state=random:$(1) --two-state-module dogfish_beq
