set die [[ord::get_db_block] getDieArea]
set ::die_width [ord::dbu_to_microns [$die dx]]
set ::die_height [ord::dbu_to_microns [$die dy]]

proc ports {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  set names [lsort -dictionary $names]
  if {$names == {}} {
    utl::error FLW 920 "No port matches $pattern"
  }
  return $names
}

# Regions are given as fractions of the edge, measured from the die's lower
# left corner.
proc constrain {edge from to pins} {
  if {$edge == "left" || $edge == "right"} {
    set length $::die_height
  } else {
    set length $::die_width
  }
  set region [format "%s:%.3f-%.3f" $edge [expr {$from * $length}] [expr {$to * $length}]]
  set_io_pin_constraint -region $region -pin_names $pins
}

# WEST EDGE
set adc [concat [ports adc_data*] [ports adc_valid]]
constrain left 0.25 0.75 $adc
set_io_pin_constraint -group -order -pin_names $adc

# EAST EDGE
constrain right 0.49 0.51 [ports clk_east]
constrain right 0.15 0.85 [concat [ports east_data*] [ports east_valid] [ports east_block*] [ports east_alarm]]

# NORTH EDGE
# The ring node sits beside the centre, west of the northern bank pairs.
constrain top 0.36 0.49 [concat [ports clk_ring] [ports rst_ring_n] [ports ring_in*] [ports ring_out*]]

# SOUTH EDGE
# Scan inputs on the west and scan outputs on the east of the clock pins.
constrain bottom 0.475 0.495 [concat [ports clk_core] [ports rst_core_n]]
constrain bottom 0.38 0.47 [concat [ports scan_mode] [ports scan_en] [ports scan_in*]]
constrain bottom 0.50 0.56 [ports scan_out*]
