# Hold repair on the detail-routed database, for one mode at FF alone, with
# that mode's SDC and the parasitics that the final stage extracts. The repair
# ahead of detailed routing works on global-route estimates, which can read
# a path a few ps better than the extraction (run 15: one bank address input
# at 18.6 ps against the flow's 20). This stage repairs only what the
# extraction still finds under QSMP_ROUTE_HOLD_MARGIN, without new cells or
# wires, so with nothing to repair it writes the database back unchanged.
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

# The extraction rewrites the wires in the database and stores its RC
# network there, and a database written from this session lost two M2
# shapes in the GDS (run 16). This session therefore writes only the list of
# swaps, and eco_route_swap.py applies it to the database as it was read.
set swaps [open $::env(QSMP_ECO_SWAPS) w]
if {[worst_hold] >= $margin} {
  utl::info FLW 961 "$mode $corner: no endpoint under $margin ps, database unchanged"
  close $swaps
  exit
}

# HOLD REPAIR BY THRESHOLD VOLTAGE
# A new cell on the routed database needs a detailed route, and the router
# then rerouted the whole block (run 15's database: over a million
# violations at 80% of the first pass, stopped). The ASAP7 threshold-voltage
# flavours of a cell share its footprint and pins, so a cell of the short
# path is swapped for its RVT flavour instead, which delays the path without
# touching a wire. For each endpoint under the margin, the cell swapped is
# the one nearest the path's start that is not RVT yet and whose output has
# at least QSMP_ROUTE_SWAP_SETUP ps of setup slack at FF, so that setup at
# SS keeps its room. Clock-network cells are never swapped.
set setup_floor $::env(QSMP_ROUTE_SWAP_SETUP)
set swapped {}
for {set round 0} {$round < 200} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
  if {[llength $ends] == 0} {
    break
  }
  set progress 0
  foreach end $ends {
    set path [$end path]
    set choice ""
    foreach pin [$path pins] {
      if {[get_property $pin direction] != "output" || [sta::is_clock $pin]} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set master [get_property [get_lib_cells -of_objects $inst] name]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavour]} {
        continue
      }
      set target [get_lib_cells -quiet */${base}R]
      if {$target == "" || [get_property $pin slack_max] < $setup_floor} {
        continue
      }
      set choice [list $inst $target $master]
      break
    }
    if {$choice == ""} {
      continue
    }
    lassign $choice inst target master
    replace_cell $inst $target
    lappend swapped "[get_full_name $inst] $master -> [get_property $target name]"
    puts $swaps "[get_full_name $inst] [get_property $target name]"
    incr progress
    # One swap per round on each endpoint, then the timing is read again.
    break
  }
  if {!$progress} {
    break
  }
}
foreach line $swapped {
  utl::info FLW 962 "$mode $corner: swapped $line"
}
utl::info FLW 963 "$mode $corner: [llength $swapped] cells swapped to RVT"
set left [llength [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]]
if {$left} {
  utl::warn FLW 964 "$mode $corner: $left endpoints stay under $margin ps with no cell left to swap"
}

# RESULT
close $swaps
report_state after
