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

# SHIFT MODE HOLD
# In shift mode the ring-side transfer registers launch into the
# coefficient tables (50 ps hold) on clk_core, a path that the functional
# constraints leave without a hold check. scan_mode is held high for a hold
# repair of its own. Note that the divider gates pass no edge in OpenSTA
# while their test enable is high, so the divided domains sit this one out.
set_case_analysis 1 [get_ports scan_mode]
repair_timing_helper -hold
set_case_analysis 0 [get_ports scan_mode]

detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
