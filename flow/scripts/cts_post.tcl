source $::env(QSMP_SCRIPTS)/cts_clocks.tcl

# PORT BUDGETS AFTER THE TREE
# The constraints count the port budgets from the registers' mean clock
# arrival, which exists only once the tree is built, so they are read again
# before any repair.
set ::clock_tree_built 1
read_sdc $::env(QSMP_SDC)
source $::env(QSMP_SCRIPTS)/repair_constraints.tcl
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
# Both corners are loaded. Note that the fast corner then sees the slow
# corner's latency up to the divider gates, so hold into the divided
# domains is repaired with some pessimism.
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
