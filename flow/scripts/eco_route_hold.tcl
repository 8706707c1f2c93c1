# Hold repair on the detail-routed database, for one mode at FF alone, with
# that mode's SDC and the parasitics that the final stage extracts. The repair
# ahead of detailed routing works on global-route estimates, which can read
# a path a few ps better than the extraction (run 15: one bank address input
# at 18.6 ps against the flow's 20). This stage repairs only what the
# extraction still finds under QSMP_ROUTE_HOLD_MARGIN, so with nothing to
# repair it writes the database back unchanged and routes nothing.
set mode $::env(QSMP_ECO_MODE)
set corner $::env(QSMP_ECO_CORNER)
set margin $::env(QSMP_ROUTE_HOLD_MARGIN)

# LIBRARIES
source $::env(QSMP_SCRIPTS)/corner_libs.tcl
foreach library [corner_libraries $corner $::env(QSMP_ECO_WORK)/lib_route_${mode}_$corner] {
  read_liberty $library
}
read_db $::env(QSMP_ECO_IN)

# CONSTRAINTS AND PARASITICS
# Sign-off holds scan_en at 0 in functional mode, so the flow's free scan_en
# is dropped here.
unset -nocomplain ::env(QSMP_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(QSMP_ROOT)/constraints/qsmp_$mode.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

# The timer reads extracted parasitics only from a SPEF, as the final stage
# does.
proc extract {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(QSMP_ECO_WORK)/route_eco_${::mode}_$label.spef
  write_spef $spef
  read_spef $spef
}
extract before

proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
proc report_state {label} {
  utl::info FLW 960 [format "%s %s %s: hold %.1f ps, setup %.1f ps" $::mode $::corner $label \
    [worst_hold] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  report_checks -path_delay min -group_path_count 3 -format end
}
report_state before

if {[worst_hold] >= $margin} {
  utl::info FLW 961 "$mode $corner: no endpoint under $margin ps, database unchanged"
  write_db $::env(QSMP_ECO_OUT)
  exit
}

# HOLD REPAIR
# The same cells and steps as the repair ahead of detailed routing
# (eco_hold.tcl), against this stage's margin. Fill cells give way first;
# only new and resized cells may move.
set block [ord::get_db_block]
remove_fillers
set masters [dict create]
set origins [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set origins [$inst getName] [$inst getOrigin]
}
set buffers [get_lib_cells -quiet {*/BUF* */HB*}]
global_route -start_incremental
foreach {cell step} $::env(QSMP_HOLD_CELLS) {
  set_dont_use $buffers
  unset_dont_use [get_lib_cells */$cell]
  utl::info FLW 962 [format "%s %s: %s against a margin of %.1f ps" $mode $corner $cell [expr {$margin - $step}]]
  repair_timing -hold -hold_margin [expr {$margin - $step}] -setup_margin 0 -verbose
}
unset_dont_use $buffers

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] != [[$inst getMaster] getName]} {
    lappend changed $inst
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
global_connect

# The wires of every net on a new, resized or moved cell are destroyed, so
# that the router connects them again.
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $origins $name] && [dict get $origins $name] == [$inst getOrigin]
      && [lsearch -exact $changed $inst] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
utl::info FLW 963 "[llength $changed] cells added or resized, [dict size $nets] nets rerouted"

# DETAILED ROUTE
# The settings of the flow's detailed route stage.
set arguments {-verbose 1}
foreach {variable flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
                         VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                         VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                         DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($variable)] && $::env($variable) != ""} {
    lappend arguments $flag $::env($variable)
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_${mode}_drc.rpt {*}$arguments
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 964 "$violations routing violations after the hold repair in $mode mode"
}
if {![design_is_routed]} {
  utl::error FLW 965 "unrouted nets after the hold repair in $mode mode"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULT
extract after
report_state after
write_db $::env(QSMP_ECO_OUT)
