# CORE SIZE FROM THE SYNTHESIZED AREA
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
set core_area [expr {($cell_area + $macro_area) / $::env(QSMP_START_UTILIZATION)}]

# The die is exactly QSMP_DIE_ASPECT times as wide as it is high, and the core
# sits inside it at the margin, so the core comes out slightly wider than that.
set margin $::env(QSMP_CORE_MARGIN)
set aspect $::env(QSMP_DIE_ASPECT)
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} break
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]

set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set rows [expr {round(($die_height - 2.0 * $margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {$aspect * $die_height}]
set core_width [expr {floor(($die_width - 2.0 * $margin) / $site_width) * $site_width}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 901 [format "Synthesized cells %.1f um2, macros %.1f um2, core %.1f um2 at %.0f%%" \
  $cell_area $macro_area [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
utl::info FLW 902 "Die $::env(DIE_AREA), core $::env(CORE_AREA)"

# The placed database keeps the synthesized areas for the floorplan check.
odb::dbDoubleProperty_create $block qsmp_synth_cell_area $cell_area
odb::dbDoubleProperty_create $block qsmp_synth_macro_area $macro_area
