# OWN CHECKS
# $(call simulate_rtl,TOP,FILES,ARGUMENTS)
simulate_rtl = $(SIMULATE) --threads $(THREADS) --build-threads $(THREADS) --top $(1) $(2) $(3)

# $(call simulate_gates,TOP,CELL_FILES,FILES,ARGUMENTS)
# Cell files are read as libraries, and specify blocks are off, so the cells
# run as zero-delay functions.
simulate_gates = $(SIMULATE) --threads $(THREADS) --build-threads $(THREADS) -nospecify --top $(1) $(addprefix -v ,$(2)) $(3) $(4)
