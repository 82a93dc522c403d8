# SYNTHESIS
# $(call synthesize,TOP,PAIRS,WORK_DIR,NETLIST,SDC,FILES,BLACK_BOXES)
synthesize = gatesyn tools/synth.tcl top $(1) pairs $(2) out $(3) netlist $(4) sdc $(5) \
  files "$(6)" blackboxes "$(7)" threads $(THREADS)
SYNTH_INPUTS = tools/synth.tcl

# PLACE AND ROUTE
# $(call place_and_route,SCRIPT)
place_and_route = laypnr -no_splash -threads $(THREADS) -exit $(1)

# SIMULATION
SIMULATE = poppy sim
