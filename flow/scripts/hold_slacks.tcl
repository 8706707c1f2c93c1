set mode $::env(QSMP_HOLD_MODE)
set corner $::env(QSMP_HOLD_CORNER)
set stage $::env(QSMP_HOLD_STAGE)

# DESIGN
source $::env(QSMP_SCRIPTS)/corner_libs.tcl
foreach library [corner_libraries $corner $::env(QSMP_ECO_WORK)/lib_${mode}_$corner] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
unset -nocomplain ::env(QSMP_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(QSMP_ROOT)/constraints/qsmp_$mode.sdc
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(FASTROUTE_TCL)
  estimate_parasitics -global_routing
}
sta::worst_slack_cmd min

# REPAIRED ENDPOINTS
# An endpoint counts as repaired when a hold cell drives it.
set out [open $::env(REPORTS_DIR)/hold_slacks_${mode}_${corner}_$stage.txt w]
foreach pin [sta::endpoints] {
  if {[get_property $pin is_port]} continue
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {$driver == ""} continue
  set cell [get_name [get_cells -of_objects $driver]]
  if {![regexp {(^|/)hold\d+$} $cell]} continue
  puts $out "[get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] [get_property $pin slack_min]"
}
close $out
