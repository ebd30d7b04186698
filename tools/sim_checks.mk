# SCAN AND RESET SIMULATIONS
# scripts/scan_shift.py and scripts/reset_xcheck.py add the sources, the top
# and the plusargs to these commands. A netlist runs from unknown with the
# kit's cell models, whose specify blocks are left out.
SIMULATE_RTL = $(SIMULATE)
SIMULATE_NETLIST = $(SIMULATE) -nospecify
