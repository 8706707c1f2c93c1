# One mode at one corner, as sign-off times it. With both corners loaded the
# divided clocks take the slow corner's latency up to their gates at the fast
# corner too, and the flow's functional constraints with scan_mode forced
# high cut the hold checks of the tester ports, so the earlier repairs read
# some hold paths 10 to 20 ps better than sign-off does. This runs on the
# globally routed database, ahead of detailed routing, because a detailed
# route after an edit redoes the whole block.
set mode $::env(QSMP_ECO_MODE)
set corner $::env(QSMP_ECO_CORNER)
set margin $::env(QSMP_ECO_HOLD_MARGIN)

# LIBRARIES
source $::env(QSMP_SCRIPTS)/corner_libs.tcl
foreach library [corner_libraries $corner $::env(QSMP_ECO_WORK)/lib_${mode}_$corner] {
  read_liberty $library
}
read_db $::env(QSMP_ECO_IN)
if {![grt::have_routes]} {
  utl::error FLW 971 "$::env(QSMP_ECO_IN) has no global routes"
}

# CONSTRAINTS
# Sign-off holds scan_en at 0 in functional mode, so the flow's free scan_en
# is dropped here.
unset -nocomplain ::env(QSMP_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(QSMP_ROOT)/constraints/qsmp_$mode.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
estimate_parasitics -global_routing

proc report_state {label} {
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  utl::info FLW 973 [format "%s %s %s: hold %.1f ps, setup %.1f ps" $::mode $::corner $label $hold $setup]
  report_checks -path_delay min -group_path_count 3 -format end
}
report_state before

# HOLD REPAIR
# The repair inserts one kind of cell per call, the one with the most delay
# per area, so a path short by a few ps would get a 47 ps cell and a path
# short by 60 ps a chain of them. The cells are offered one at a time
# instead, slowest first, each against a margin lowered by the delay of the
# next smaller cell, so that most endpoints end with the one cell that
# covers what they lack. Only the new and resized cells may move.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set buffers [get_lib_cells -quiet {*/BUF* */HB*}]
global_route -start_incremental
foreach {cell step} $::env(QSMP_HOLD_CELLS) {
  set_dont_use $buffers
  unset_dont_use [get_lib_cells */$cell]
  utl::info FLW 974 [format "%s %s: %s against a margin of %.1f ps" $mode $corner $cell [expr {$margin - $step}]]
  repair_timing -hold -hold_margin [expr {$margin - $step}] -setup_margin 0 -verbose
}
unset_dont_use $buffers

set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] != [[$inst getMaster] getName]} {
    incr changed
  } elseif {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental
utl::info FLW 970 "$changed cells added or resized"

# RESULT
estimate_parasitics -global_routing
report_state after
write_db $::env(QSMP_ECO_OUT)
