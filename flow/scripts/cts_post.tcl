source $::env(QSMP_SCRIPTS)/cts_clocks.tcl

# PORT BUDGETS AFTER THE TREE
# The constraints count the port budgets from the registers' mean clock
# arrival, which exists only once the tree is built, so they are read again
# before any repair.
set ::clock_tree_built 1
read_sdc $::env(QSMP_SDC)

# SCAN ENABLE
# scan_en was free up to placement so that its port buffer and tree were
# built (flow/config.mk). From here on it is held low, as sign-off holds it
# in functional mode, so that the setup repair leaves alone the scan_en
# paths that no mode times. The stage's SDC carries this to global routing.
set_case_analysis 0 [get_ports scan_en]
source $::env(QSMP_SCRIPTS)/repair_constraints.tcl
estimate_parasitics -placement

# SETUP REPAIR
# Hold waits for global routing, where it is repaired one mode and corner
# at a time (eco_hold.tcl). With both corners loaded here, the fast corner
# would see the slow corner's latency up to the divider gates.
repair_timing_helper -setup

detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
