# Boxes of the placed layout by unit, drawn by KLayout into a small picture.
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set boxes $::env(OBJECTS_DIR)/place_boxes.txt
set picture $::env(REPORTS_DIR)/placed.png

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc box {rect} {
  return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]"
}

set out [open $boxes w]
puts $out "die [box [$block getDieArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "macro [box [$inst getBBox]]"
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
  set unit [lindex [split [string map {\\ ""} [$inst getName]] /] 0]
  regsub {^lanes\[(\d+)\]\..*} $unit {lane\1} unit
  if {[llength [split [$inst getName] /]] == 1} {
    set unit top
  }
  puts $out "cell $unit [box [$inst getBBox]]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts $out "pin [box $shape]"
    }
  }
}
close $out

exec klayout -zz -r $::env(QSMP_SCRIPTS)/picture.py -rd boxes=$boxes -rd picture=$picture
utl::info FLW 970 "Picture in $picture"
