source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/place_timing.rpt

# SUMMARY BY CLOCK
# Setup at the slow corner, hold at the fast one, clocks still ideal.
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
foreach clock {clk_core clk_div2 clk_div4 clk_ring} {
  if {[get_clocks -quiet $clock] == ""} continue
  set paths [find_timing_paths -path_delay max -scenes slow -path_group $clock]
  if {$paths != ""} {
    puts [format "setup %-9s %8.1f" $clock [get_property [lindex $paths 0] slack]]
  }
}

# WORST PATHS BY GROUP
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 2 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
utl::info FLW 960 "Timing report in $report"
