# SETUP REPAIR BEFORE LEGALIZATION
# Hold waits for the clock tree. Detailed placement legalizes what repair moved.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Cells added by stitching and repair get their supply pins here.
global_connect
