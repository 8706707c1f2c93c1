source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(QSMP_SCRIPTS)/clock_arrivals.tcl

# DESIGN AND CONSTRAINTS
# The committed constraints are read with scan_en held low, so that only
# functional paths count as crossings.
read_db $::env(RESULTS_DIR)/$::env(QSMP_CLOCK_STAGE).odb
unset -nocomplain ::env(QSMP_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(QSMP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match 6_* $::env(QSMP_CLOCK_STAGE)]} {
  read_spef $::env(RESULTS_DIR)/$::env(QSMP_CLOCK_STAGE).spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set corner [lindex [sta::scenes] 0]
set report_file $::env(REPORTS_DIR)/clocks_$::env(QSMP_CLOCK_STAGE)_$corner.rpt
set report [open $report_file w]
set failures 0

proc judge {name value limit} {
  set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
  if {$verdict == "FAIL"} {
    incr ::failures
  }
  puts $::report [format "%-34s %8.1f ps  limit %5.0f  %s" $name $value $limit $verdict]
}

# INSERTION AND SKEW BY DOMAIN
# Insertion is the latest late arrival, skew the spread of the arrivals
# midway between early and late.
set insertion_limits {clk_core 350 clk_div2 420 clk_div4 420}
set skew_limit 80
set sinks [domain_sinks]
set domains {}
foreach clock {clk_core clk_div2 clk_div4 clk_ring} {
  set lates {}
  set middles {}
  foreach pin [dict get $sinks $clock] {
    set times [dict get [clock_arrivals $pin] $clock $corner]
    lappend lates [lindex $times 1]
    lappend middles [middle $times]
    dict set domains $clock [get_full_name $pin] [middle $times]
  }
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set ordered [lsort -real -stride 2 -index 1 -decreasing [dict get $domains $clock]]
  puts $report [format "%-9s %5d sinks, mean %6.1f ps, earliest %6.1f, latest %6.1f" $clock \
    [llength $middles] $mean [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles]]
  foreach {name time} [lrange $ordered 0 5] {
    puts $report [format "  late %6.1f ps  %s" $time $name]
  }
  foreach {name time} [lrange $ordered end-3 end] {
    puts $report [format "  early %6.1f ps  %s" $time $name]
  }
  if {[dict exists $insertion_limits $clock]} {
    judge "insertion $clock" [tcl::mathfunc::max {*}$lates] [dict get $insertion_limits $clock]
  }
  judge "skew $clock" [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}] $skew_limit
}

# CROSSING SKEW
# Every functional path between clk_core and a divided clock, in either
# direction, at the two registers of the path.
set crossing_limit 40
foreach divided {clk_div2 clk_div4} {
  set worst 0.0
  set worst_pair ""
  set count 0
  foreach {from to} [list clk_core $divided $divided clk_core] {
    foreach pair [crossing_pairs $from $to] {
      lassign $pair launch capture
      set skew [expr {[dict get $domains $to [get_full_name $capture]] - [dict get $domains $from [get_full_name $launch]]}]
      incr count
      if {abs($skew) >= abs($worst)} {
        set worst $skew
        set worst_pair "[get_full_name $launch] to [get_full_name $capture]"
      }
    }
  }
  puts $report [format "crossings clk_core and %s: %d paths, worst %+.1f ps, %s" $divided $count $worst $worst_pair]
  judge "crossing skew clk_core $divided" [expr {abs($worst)}] $crossing_limit
}

# FORWARDED CLOCK
# clk_east at its port against the mean clk_div2 arrival at the registers
# that drive the east data ports.
set balance_limit 30
set east_registers [get_fanin -to [get_ports {east_data[*] east_valid east_block[*] east_alarm}] -startpoints_only -flat]
set east_times {}
foreach pin $east_registers {
  if {[get_property $pin direction] == "input"} {
    lappend east_times [dict get $domains clk_div2 [get_full_name $pin]]
  }
}
set east_mean [expr {[tcl::mathop::+ {*}$east_times] / [llength $east_times]}]
set port_time [middle [dict get [clock_arrivals [sta::get_port_pin [get_ports clk_east]]] clk_east $corner]]
puts $report [format "clk_east at its port %6.1f ps, east registers (%d) mean %6.1f ps, difference %+.1f ps" \
  $port_time [llength $east_times] $east_mean [expr {$port_time - $east_mean}]]
judge "clk_east balance" [expr {abs($port_time - $east_mean)}] $balance_limit

close $report
puts [exec cat $report_file]
if {$failures} {
  utl::error FLW 990 "$failures clock tree figures over their limits at $corner, see $report_file"
}
utl::info FLW 991 "Clock tree figures within their limits at $corner"
