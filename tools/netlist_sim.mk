# GATE-LEVEL SIMULATION
# The kit's cell models keep their specify blocks, so that the register delays
# annotated by the benches apply. Timing checks are off because the kit's
# limits are all zero and the simulated clock tree has no delay.
NETLIST_SIM         = $(SIM_RUN) -notimingchecks --threads 1 --build-threads 1
NETLIST_SIM_TOP     = --top
NETLIST_SIM_INCLUDE = +incdir+
NETLIST_SIM_FILES   = -f
