read_db $::env(QSMP_ODB)
set block [ord::get_db_block]

# CELLS BY MASTER
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "BLOCK" : [$master getType]}]
  set placed [expr {[$inst isPlaced] ? "placed" : "unplaced"}]
  dict incr counts [list [$master getName] $kind $placed]
}
dict for {key count} $counts {
  lassign $key master kind placed
  puts "@@ master $master $kind $placed $count"
}
puts "@@ end"
