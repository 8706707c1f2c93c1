source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  incr ::failures
  utl::warn FLW 950 $message
}

# CONSTRAINTS
# The committed SDC is read again here, because the flow's own copy has every
# object resolved. An object that matches nothing only warns in the timer.
utl::teeStringBegin
set read_error [catch {read_sdc $::env(SDC_FILE)} message]
set sdc_log [utl::teeStringEnd]
if {$read_error} {
  fail "SDC stops: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING STA-\d+.*(not found|no matches|matches no)} $line]} {
    fail "SDC names an object that does not exist: $line"
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set setup_report $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose -no_clock -loops -generated_clocks > $setup_report
check_setup -verbose -unconstrained_endpoints >> $setup_report
set report [open $setup_report]
set setup_lines [split [string trim [read $report]] "\n"]
close $report

# A port that a generated clock is defined on is the clock's source, not a
# data endpoint, so it is not counted as unconstrained.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
# Spare cells have every input tied low, the flops' clock pins too, so their
# pins are counted apart.
set unconstrained 0
set spare 0
foreach line $setup_lines {
  set line [string trim $line]
  if {$line == "" || [string match "Warning: There *unconstrained endpoint*" $line]} continue
  if {[string match "Warning: There *unclocked register/latch pin*" $line]} continue
  if {[lsearch -exact $clock_ports $line] >= 0} continue
  if {[string match spare_* $line]} {
    incr spare
    continue
  }
  incr unconstrained
  puts $line
}
utl::info FLW 954 "check_setup lists $spare pins of spare cells"
if {$unconstrained} {
  fail "check_setup finds $unconstrained unconstrained or unclocked items, see $setup_report"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "Macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "Macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "Macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "Macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
utl::info FLW 951 "Checked [llength $macros] macros"

# SUPPLIES
# Every supply pin must sit on the net of its kind, and each net must reach
# its block pins through the grid.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are not connected"
}

# M8 and M9 have no resistance in the platform, which stops the grid check.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt} message]} {
    fail "Grid check of $net fails: $message"
  }
}

if {$failures} {
  utl::error FLW 952 "$failures placement checks fail"
}
utl::info FLW 953 "Placement checks pass"
