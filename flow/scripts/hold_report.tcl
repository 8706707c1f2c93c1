set mode $::env(QSMP_HOLD_MODE)
set corner $::env(QSMP_HOLD_CORNER)
set stage $::env(QSMP_HOLD_STAGE)
set margin $::env(HOLD_SLACK_MARGIN)

# DESIGN
source $::env(QSMP_SCRIPTS)/corner_libs.tcl
foreach library [corner_libraries $corner $::env(QSMP_ECO_WORK)/lib_${mode}_$corner] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_spef $::env(RESULTS_DIR)/$stage.spef
unset -nocomplain ::env(QSMP_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(QSMP_ROOT)/constraints/qsmp_$mode.sdc
set_propagated_clock [all_clocks]

# WORST PATHS
# Hold should keep the flow's margin at every corner, and must be met, as
# must setup.
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set report [open $::env(REPORTS_DIR)/hold_${mode}_$corner.rpt w]
set hold_verdict [expr {$hold >= $margin ? "kept" : ($hold >= 0 ? "under margin" : "FAIL")}]
set setup_verdict [expr {$setup >= 0 ? "pass" : "FAIL"}]
puts $report [format "%-6s %-3s hold %7.1f ps (margin %s) %s   setup %7.1f ps %s" \
  $mode $corner $hold $margin $hold_verdict $setup $setup_verdict]
close $report
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min
