read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]

# UNIT OF EACH TOP-LEVEL INSTANCE
set units [dict create]
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^module \\(\w+)\$\w+\.([^ .]+(\[\d+\]\.[^ .]+)?) } $line -> type path]} {
    dict set units $path $type
  }
}
close $netlist

# CELLS BY UNIT
set counts [dict create]
set areas [dict create]
set flops 0
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] == "CLOCK"} continue
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied && ![string match *clk* [[$iterm getMTerm] getName]]} {
        incr macro_inputs
      }
    }
    continue
  }
  set path [string map {\\ ""} [lindex [split [$inst getName] /] 0]]
  if {[dict exists $units $path]} {
    set unit [dict get $units $path]
  } else {
    set unit "(top)"
  }
  set key [list $unit $path]
  dict incr counts $key
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {![dict exists $areas $key]} {
    dict set areas $key 0.0
  }
  dict set areas $key [expr {[dict get $areas $key] + $area}]
  if {[string match DFF* [$master getName]]} {
    incr flops
  }
}

set total 0
set total_area 0.0
set by_unit [dict create]
puts [format "%-16s %-28s %8s %10s" unit instance cells "area um2"]
foreach key [lsort -index 0 [dict keys $counts]] {
  lassign $key unit path
  set count [dict get $counts $key]
  puts [format "%-16s %-28s %8d %10.1f" $unit $path $count [dict get $areas $key]]
  incr total $count
  set total_area [expr {$total_area + [dict get $areas $key]}]
  dict incr by_unit $unit $count
}
puts [format "%-16s %-28s %8d %10.1f" total "" $total $total_area]
puts ""
dict for {unit count} $by_unit {
  puts [format "%-16s %8d" $unit $count]
}

# PLACED ESTIMATE
# Hold buffers: five on every SRAM input that is not tied, and one for every
# four scan flops. Clock tree: a buffer for every 20 sinks. Taps are not
# counted as cells.
set sram_hold [expr {5 * $macro_inputs}]
set scan_hold [expr {$flops / 4}]
set clock_tree [expr {($flops + 16) / 20}]
puts ""
puts "flops $flops, untied SRAM inputs $macro_inputs"
puts "estimate: synthesis $total + SRAM hold $sram_hold + scan hold $scan_hold + clock tree $clock_tree\
 = [expr {$total + $sram_hold + $scan_hold + $clock_tree}] placed cells"
