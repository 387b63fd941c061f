# synthesis, layout, simulation and equivalence
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# every run is pinned to four threads
THREADS := 4

SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -threads $(THREADS) -no_init -no_splash -exit
EQUIV_RUN = python3 tools/equiv.py --threads $(THREADS)
