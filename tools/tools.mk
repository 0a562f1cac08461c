# synthesis, layout, simulation and equivalence tools
SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -exit -no_splash -threads $(THREADS)
SIM_RUN = poppy sim
export SIMULATE = tools/simulate.sh
EQUIV_RUN = tools/equiv.sh
export ROUTE_CHECKS = tools/route_checks.tcl
export ESTIMATE_RULES = tools/estimate_rules.tcl
