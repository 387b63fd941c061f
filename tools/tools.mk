# synthesis, layout, simulation and equivalence
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# every run is pinned to eight threads
THREADS := 8

SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -threads $(THREADS) -no_init -no_splash -exit
EQUIV_RUN = python3 tools/equiv.py --threads $(THREADS)

# netlist benches, and the same writing the activity of one scope from a time in ns on
SIM_NETLIST_RUN = tools/simulate_netlist.sh
SIM_ACTIVITY_RUN = tools/simulate_activity.sh

# hook scripts that the layout sources where a step can use the tool's own commands
export FLOW_HOOKS := tools/hooks
FLOW_HOOK_FILES := $(wildcard $(FLOW_HOOKS)/*.tcl)

# synthesis of a metal-only patch onto the spare kinds alone
SPARE_SYNTH_RUN = $(SYNTH) tools/spare_synth.tcl
