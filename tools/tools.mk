# Tool commands of the flow; the rest of the project names only these variables.
SIMULATE ?= $(CURDIR)/tools/simulate.sh
SYNTHESIZE ?= gatesyn
PLACE_ROUTE ?= laypnr
EQUIVALENCE ?= eqcheck

# how the Makefile runs them
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTHESIZE) $(SYNTH_SCRIPT)
PLACE_ROUTE_RUN = $(PLACE_ROUTE) -no_init -no_splash -threads $(THREADS) -exit
LAYOUT_HOOKS := tools/layout_hooks.tcl
EQUIVALENCE_RUN = tools/equivalence.sh
