# SYNTHESIS
# The script reads RESULTS, THREADS, LANES and SDC_FUNC from the environment.
SYNTH = gatesyn tools/synth.tcl

# PLACE AND ROUTE
# The stage script follows on the command line and reads RESULTS, THREADS and SDC_FUNC. Steps that
# need the router's own commands are procedures in pnr_hooks.tcl.
PNR = PNR_HOOKS=tools/pnr_hooks.tcl laypnr -no_init -no_splash -exit -threads $(THREADS)

# SIMULATION
SIM = poppy sim

# EQUIVALENCE
# The job file follows on the command line.
EQUIV = eqcheck --config
