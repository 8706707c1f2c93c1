set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend found $inst
    }
  }
  if {$found == {}} {
    utl::error FLW 910 "No instance of $master_name"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc pin_pitch {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] != "SIGNAL"} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    return [ord::dbu_to_microns [$layer getPitch]]
  }
}

proc soft_blockage {left bottom right top} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $left] \
    [ord::microns_to_dbu $bottom] [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]]
  $blockage setSoft
}

# place_macro puts the pins on tracks, which can move the macro a fraction of
# a track past the core edge. It is then placed again one track inside.
proc place {inst x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax]} {
      set y [expr {[ord::dbu_to_microns [$box yMin]] - [pin_pitch $inst]}]
    } elseif {[$box yMin] < [$core yMin]} {
      set y [expr {[ord::dbu_to_microns [$box yMin]] + [pin_pitch $inst]}]
    } else {
      break
    }
  }
  lassign [$inst getLocation] placed_x placed_y
  utl::info FLW 911 [format "%-48s %-4s %8.3f %8.3f" [$inst getName] $orientation \
    [ord::dbu_to_microns $placed_x] [ord::dbu_to_microns $placed_y]]
}

# COEFFICIENT TABLES
# Lane i owns the strip i quarters down from the north edge. Its tables sit at
# the east end of the lane band, at most as many stacked in one column as the
# strip holds, in columns enough for three tables a lane. A channel for the
# pins of the next column separates the columns.
set lane_band_end [expr {$core_left + 0.45 * $core_width}]
set strip_height [expr {$core_height / 4.0}]
set tables [macros_of fakeram7_64x21]
lassign [size_of [lindex $tables 0]] table_width table_height
set stacked [expr {int(($strip_height - 2.0 * $halo_y) / $table_height)}]
if {$stacked < 1} {
  utl::error FLW 912 "A lane strip of $strip_height um holds no table"
}
set stacked [expr {min($stacked, 3)}]
set columns [expr {(3 + $stacked - 1) / $stacked}]
set column_channel [expr {2.0 * $halo_x + 4.32}]
set column_pitch [expr {$table_width + $column_channel}]
set first_column [expr {$lane_band_end - $columns * $table_width - ($columns - 1) * $column_channel}]

foreach inst $tables {
  if {![regexp {lane[^/]*?(\d+).*tables\\?\[(\d+)} [$inst getName] -> lane table]} {
    utl::error FLW 913 "Cannot tell lane and table of [$inst getName]"
  }
  set column [expr {$table / $stacked}]
  set slot [expr {$table % $stacked}]
  set in_column [expr {min($stacked, 3 - $column * $stacked)}]
  set strip_middle [expr {$core_top - ($lane + 0.5) * $strip_height}]
  set x [expr {$first_column + $column * $column_pitch}]
  set y [expr {$strip_middle - $in_column * $table_height / 2.0 + $slot * $table_height}]
  place $inst $x $y R0
}

# Each table input needs about five hold buffers, so a 2.16 um strip of rows
# outside the halo on the pin edge is kept free of logic for them. A soft
# blockage keeps global placement out and lets repair buffers in.
set hold_room 2.16
foreach inst $tables {
  set box [$inst getBBox]
  set left [expr {[ord::dbu_to_microns [$box xMin]] - $halo_x}]
  soft_blockage [expr {$left - $hold_room}] [expr {[ord::dbu_to_microns [$box yMin]] - $halo_y}] \
    $left [expr {[ord::dbu_to_microns [$box yMax]] + $halo_y}]
}

# HISTOGRAM BANKS
# Each lane's two banks form a pair, bank 0 mirrored (MY) west of bank 1 (R0),
# so that both pin edges face the channel between them. Lanes 0 and 1 take the
# north edge and lanes 2 and 3 the south edge, flush with the core so that no
# short rows are left outside them.
set banks [macros_of fakeregfile_128x64]
lassign [size_of [lindex $banks 0]] bank_width bank_height
set pair_channel 12.0
set pair_width [expr {2.0 * $bank_width + $pair_channel}]
set pairs_start [expr {$core_left + 0.50 * $core_width}]
set pairs_end [expr {$core_left + 0.85 * $core_width}]
set slack [expr {$pairs_end - $pairs_start - 2.0 * $pair_width}]
if {$slack < 0} {
  utl::error FLW 914 "Two bank pairs do not fit between 50 and 85% of the core width"
}

foreach inst $banks {
  if {[llength [regexp -all -inline {\d+} [$inst getName]]] != 2} {
    utl::error FLW 915 "Cannot tell lane and bank of [$inst getName]"
  }
  lassign [regexp -all -inline {\d+} [$inst getName]] lane bank
  set pair [expr {$lane % 2}]
  set pair_x [expr {$pairs_start + $slack * ($pair + 1) / 3.0 + $pair * $pair_width}]
  if {$lane < 2} {
    set y [expr {$core_top - $bank_height}]
  } else {
    set y $core_bottom
  }
  if {$bank == 0} {
    place $inst $pair_x $y MY
  } else {
    place $inst [expr {$pair_x + $bank_width + $pair_channel}] $y R0
  }
}

# CHANNEL BLOCKAGES
# The gap between the backs of the two pairs on an edge has no pins to serve,
# so global placement is kept out of it.
set gap_left [expr {$pairs_start + $slack / 3.0 + $pair_width}]
set gap_right [expr {$gap_left + $slack / 3.0}]
soft_blockage $gap_left [expr {$core_top - $bank_height}] $gap_right $core_top
soft_blockage $gap_left $core_bottom $gap_right [expr {$core_bottom + $bank_height}]
