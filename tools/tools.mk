# tool commands behind the project's make targets

SYNTH_EFFORT ?= medium
# the cell count and slack line of a synthesis log
SYNTH_SUMMARY = grep -h -E "FLOW-040"

SYNTH_RUN = SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) gatesyn tools/synth.tcl

# the router takes OpenROAD's Tcl; each stage is one session, with the options of its own from pnr_hooks.tcl
PNR_RUN = FLOW_HOOKS=tools/pnr_hooks.tcl laypnr -exit -no_splash -threads $(THREADS)

# the simulator
SIM_RUN = poppy sim --seed 1

# equivalence: reference from the RTL, then the job file
EQUIV_REF = gatesyn ref --threads $(THREADS)
EQUIV_RUN = eqcheck --threads $(THREADS)

# proof of a synthesized netlist against its RTL
EQUIV = tools/equiv.sh
