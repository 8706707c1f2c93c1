# SYNTHESIZED AREA
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# FROZEN OUTLINE
# DIE_AREA and CORE_AREA were derived from the synthesized area at RTL
# freeze. A netlist that would start more than two points away from the
# planned utilization in that outline needs a new floorplan, not a silent one.
lassign $::env(CORE_AREA) x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
utl::info FLW 901 [format "Synthesized cells %.1f um2, macros %.1f um2, core %.1f um2 at %.1f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * $utilization}]]
utl::info FLW 902 "Die $::env(DIE_AREA), core $::env(CORE_AREA)"
if {abs($utilization - $::env(QSMP_START_UTILIZATION)) > 0.02} {
  utl::error FLW 903 [format "Starting utilization %.1f%% is more than two points from the frozen %.0f%%" \
    [expr {100.0 * $utilization}] [expr {100.0 * $::env(QSMP_START_UTILIZATION)}]]
}

# The placed database keeps the synthesized areas for the floorplan check.
odb::dbDoubleProperty_create $block qsmp_synth_cell_area $cell_area
odb::dbDoubleProperty_create $block qsmp_synth_macro_area $macro_area
