# Max transition repair on the detail-routed database at SS, ahead of the
# hold swaps. The placement repair sizes nets on estimated wires, and a long
# routed net can end over the Liberty limit (run 22: scan_en's port buffer,
# BUFx12 RVT, drives 32 buffers across the die and left eight of them at up
# to 349 ps against 320). A swap of that driver to LVT gave 338 ps, since the
# wire's resistance carries most of it, so each such net is split instead:
# the loads farther from the driver than the median move to a copy of the
# driver at their centre, and only the changed nets are routed again.
set corner SS

# LIBRARIES
source $::env(QSMP_SCRIPTS)/corner_libs.tcl
foreach library [corner_libraries $corner $::env(QSMP_ECO_WORK)/lib_route_slew_$corner] {
  read_liberty $library
}
read_db $::env(QSMP_ECO_IN)
if {![grt::have_routes]} {
  utl::error FLW 975 "$::env(QSMP_ECO_IN) has no global routes"
}

# CONSTRAINTS AND PARASITICS
unset -nocomplain ::env(QSMP_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(QSMP_ROOT)/constraints/qsmp_func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
define_process_corner -ext_model_index 0 X

proc extract {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(QSMP_ECO_WORK)/route_slew_$label.spef
  write_spef $spef
  read_spef $spef
}

# Pins over their max transition, from the timer's own report.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# The extraction rewrites the wires in the database, and a database written
# from such a session lost two M2 shapes in the GDS (run 16). The nets are
# therefore found in one session and split in another, which reads the
# routed database afresh and writes it without extracting.
set list $::env(QSMP_ECO_WORK)/route_slew_nets.txt
if {$::env(QSMP_SLEW_STEP) == "find"} {
  extract find
  set over [slew_violators]
  utl::info FLW 966 "slew $corner: [llength $over] pins over their limit"
  report_check_types -max_slew -violators
  set nets {}
  foreach name $over {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net == ""} {
      utl::error FLW 976 "slew: no net at $name"
    }
    lappend nets [get_full_name $net]
  }
  set handle [open $list w]
  foreach name [lsort -unique $nets] {
    puts $handle $name
  }
  close $handle
  exit
}

set block [ord::get_db_block]
proc read_lines {path} {
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return $lines
}
set nets [read_lines $list]
if {[llength $nets] == 0} {
  utl::info FLW 967 "slew $corner: nothing to repair, database unchanged"
  write_db $::env(QSMP_ECO_OUT)
  exit
}

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Each net whose pins are new or moved is routed afresh.
proc route_afresh {net} {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# SPLIT
set count 0
foreach name $nets {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver == "" || [llength $loads] < 4} {
    utl::error FLW 977 "slew: net $name has no driver or fewer than four loads"
  }
  lassign [$driver getAvgXY] - dx dy
  set ranked {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] - x y
    lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
  }
  set ranked [lsort -real -index 0 $ranked]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set pins {}
  set sx 0
  set sy 0
  foreach entry $far {
    lassign $entry - iterm x y
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [ord::dbu_to_microns [expr {$sx / [llength $far]}]]
  set cy [ord::dbu_to_microns [expr {$sy / [llength $far]}]]
  set cell [[[$driver getInst] getMaster] getName]
  set buffer eco_slew_$count
  insert_buffer -buffer_cell [get_lib_cells */$cell] -net [get_nets $name] -load_pins [get_pins $pins] \
    -location [list $cx $cy] -buffer_name $buffer -net_name ${buffer}_net
  utl::info FLW 968 [format "slew: net %s split, %d of %d loads to %s (%s) at %.2f %.2f" \
    $name [llength $far] [llength $loads] $buffer $cell $cx $cy]

  # The old net keeps wires to pins it no longer has, so both nets are
  # routed afresh. insert_buffer may append a number to the names given.
  set inst [$block findInst $buffer]
  if {$inst == "NULL"} {
    set inst [lindex [lsearch -all -inline -glob [lmap i [$block getInsts] {$i getName}] ${buffer}*] 0]
    set inst [$block findInst $inst]
  }
  if {$inst == "NULL" || $inst == ""} {
    utl::error FLW 980 "slew: the buffer inserted on $name is not found"
  }
  foreach changed [list $net [[$inst findITerm Y] getNet]] {
    route_afresh $changed
  }
  incr count
}

# PLACEMENT
# Only the new buffers may move; every other cell is locked while the
# detailed placer legalizes them.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# The router can stop with DRT-1231 (a pin without access point) on a net
# that was not touched (run 22: a scan flop's SE pin, far from the new
# buffer). The make target then names such pins in QSMP_SLEW_AFRESH and runs
# this step again, and their nets are routed afresh as well.
if {[file exists $::env(QSMP_SLEW_AFRESH)]} {
  foreach name [read_lines $::env(QSMP_SLEW_AFRESH)] {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst == "NULL"} {
      utl::error FLW 988 "slew: no instance for pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      utl::error FLW 989 "slew: no net at pin $name"
    }
    route_afresh [$iterm getNet]
    utl::info FLW 990 "slew: net [[$iterm getNet] getName] of $name routed afresh"
  }
}

global_route -end_incremental


# ROUTE
# The fillers go in after the detailed route, as in the flow's own route
# stage.
detailed_route -droute_end_iter 64 -verbose 1
set drc [detailed_route_num_drvs]
utl::info FLW 969 "slew: $count nets split, $drc routing violations"
filler_placement $::env(FILL_CELLS)
check_placement

# RESULT
if {$drc} {
  utl::error FLW 979 "slew: $drc routing violations remain"
}
write_db $::env(QSMP_ECO_OUT)
