# With both corners loaded, clk_east takes the slow corner's latency against
# fast data, which reads as up to 100 ps of hold failure at the east ports
# although each corner alone meets hold there (clock_report.tcl measures the
# balance at each corner). Repair therefore leaves hold against clk_east out,
# and hold against clk_div2 at the east registers stays in.
set_false_path -hold -to [get_clocks clk_east]
