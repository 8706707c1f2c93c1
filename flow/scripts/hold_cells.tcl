set mode $::env(QSMP_HOLD_MODE)
set corner $::env(QSMP_HOLD_CORNER)
set stage $::env(QSMP_HOLD_STAGE)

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
sta::worst_slack_cmd min

proc is_hold {inst} {
  return [regexp {^hold\d+$} [lindex [split [$inst getName] /] end]]
}

proc clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] == "CLOCK" && [$iterm getNet] != "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

proc cell_delay {inst} {
  set name [string map {\\ ""} [$inst getName]]
  sta::redirect_string_begin
  report_dcalc -from [get_pins $name/A] -to [get_pins $name/Y] -min
  set text [sta::redirect_string_end]
  set delays [regexp -all -inline {Delay = ([-0-9.e]+)} $text]
  set worst ""
  foreach {match value} $delays {
    if {$worst == "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# CHAINS
# A chain is a hold cell whose driver is not one, with every hold cell
# below it. It serves the endpoints that its last cells drive, and is
# classed by the first of them in the order of the list below.
set classes {spare table bank port crossing scan_other_leaf scan_same_leaf scan_lockup rest}
set block [ord::get_db_block]
foreach class $classes {
  foreach key {cells chains endpoints delay hold slack} {
    dict set totals $class $key 0
  }
  dict set totals $class slack ""
  dict set totals $class masters {}
}
set all_cells 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr all_cells
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  set driver [$input_net getFirstOutput]
  if {$driver != "NULL" && [is_hold [$driver getInst]]} continue

  set chain_cells [list $inst]
  set chain_ends {}
  set queue [list $inst]
  while {$queue != {}} {
    set queue [lassign $queue cell]
    set net [[$cell getFirstOutput] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_hold [$iterm getInst]]} {
        lappend chain_cells [$iterm getInst]
        lappend queue [$iterm getInst]
      } else {
        lappend chain_ends $iterm
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend chain_ends port
    }
  }

  set chain_classes {}
  set chain_slack ""
  set chain_margin 0
  foreach end $chain_ends {
    if {$end == "port" || $driver == "NULL"} {
      lappend chain_classes port
      continue
    }
    if {[string match spare_* [[$end getInst] getName]]} {
      lappend chain_classes spare
      continue
    }
    set path [lindex [find_timing_paths -path_delay min -through [get_pins [string map {\\ ""} [$end getName]]]] 0]
    if {$path == ""} {
      lappend chain_classes rest
      continue
    }
    set slack [sta::time_sta_ui [$path slack]]
    if {$chain_slack == "" || $slack < $chain_slack} {
      set chain_slack $slack
      set chain_margin [sta::time_sta_ui [$path margin]]
    }
    set start [get_property $path startpoint]
    set endpoint [get_property $path endpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    if {[get_property $start is_port] || [get_property $endpoint is_port]} {
      lappend chain_classes port
      continue
    }
    set end_cell [get_cells -of_objects $endpoint]
    set end_master [get_property $end_cell ref_name]
    if {[string match fakeram* $end_master]} {
      lappend chain_classes table
    } elseif {[string match fakeregfile* $end_master]} {
      lappend chain_classes bank
    } elseif {[get_property $endpoint lib_pin_name] == "SI"} {
      set launch [sta::sta_to_db_inst [get_cells -of_objects $start]]
      if {[string match DLL* [[$launch getMaster] getName]]} {
        lappend chain_classes scan_lockup
      } elseif {[clock_net $launch] == [clock_net [sta::sta_to_db_inst $end_cell]]} {
        lappend chain_classes scan_same_leaf
      } else {
        lappend chain_classes scan_other_leaf
      }
    } elseif {$start_clock != "" && $end_clock != "" && [get_name $start_clock] != [get_name $end_clock]} {
      lappend chain_classes crossing
    } else {
      lappend chain_classes rest
    }
  }
  set class [lindex $classes [tcl::mathfunc::min {*}[lmap c $chain_classes {lsearch $classes $c}]]]

  dict with totals $class {
    incr cells [llength $chain_cells]
    incr chains
    incr endpoints [llength $chain_ends]
    set hold [expr {$hold + $chain_margin}]
    if {$chain_slack != "" && ($slack == "" || $chain_slack < $slack)} {
      set slack $chain_slack
    }
    foreach cell $chain_cells {
      dict incr masters [[$cell getMaster] getName]
      set delay [expr {$delay + [cell_delay $cell]}]
    }
  }
}

# REPORT
set report [open $::env(REPORTS_DIR)/hold_cells_${mode}_$corner.rpt w]
puts $report [format "%-16s %6s %6s %9s %11s %11s %11s  %s" class cells chains endpoints \
  "hold (ps)" "delay (ps)" "slack (ps)" masters]
set counted 0
foreach class $classes {
  dict with totals $class {
    if {$chains == 0} continue
    incr counted $cells
    puts $report [format "%-16s %6d %6d %9d %11.1f %11.1f %11s  %s" $class $cells $chains $endpoints \
      [expr {$hold / $chains}] [expr {$delay / $cells}] [expr {$slack == "" ? "-" : [format %.1f $slack]}] $masters]
  }
}
puts $report [format "%-16s %6d" total $counted]
set spares [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]]
puts $report "spare cells $spares, [dict get $totals spare cells] hold cells before them"
close $report
if {$counted != $all_cells} {
  utl::error FLW 960 "$all_cells hold cells in the database, $counted classed"
}
