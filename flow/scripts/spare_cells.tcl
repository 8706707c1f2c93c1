# SPARE CELL GROUPS
# Placed and fixed ahead of global placement, once the pins are placed, so
# that the logic is placed around them. Hook scripts are sourced inside a
# procedure, so the groups' state lives in a namespace of its own.
namespace eval spare_cells {
  variable block
  variable db
  variable radius
  variable pin_room
  variable sample
  variable content
  variable group_width
  variable rows
  variable row_height
  variable row_ys
  variable site_width
  variable taken
  variable keep_out
  variable groups
  variable points

  set block [ord::get_db_block]
  set db [ord::get_db]
  set radius $::env(QSMP_SPARE_RADIUS)
  set pin_room $::env(QSMP_SPARE_PIN_ROOM)
  set sample 1.08

  proc um {value} {
    return [ord::dbu_to_microns $value]
  }

  # GROUP CONTENT
  # Bottom row, then top row. Every input goes to the group's tie-low cell.
  set content {
    {flop SDFHx1_ASAP7_75t_L inv0 INVx1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R tie TIELOx1_ASAP7_75t_R}
    {nand NAND2x1_ASAP7_75t_R nor NOR2x1_ASAP7_75t_R ao21 AO21x1_ASAP7_75t_R xor XOR2x2_ASAP7_75t_R ao22 AO22x1_ASAP7_75t_R}
  }
  set group_width 0.0
  foreach line $content {
    set width 0.0
    foreach {kind name} $line {
      set master [$db findMaster $name]
      if {$master == "NULL"} {
        utl::error FLW 980 "No master $name for the spare cells"
      }
      set width [expr {$width + [um [$master getWidth]]}]
    }
    set group_width [expr {max($group_width, $width)}]
  }

  # ROWS
  # The rows are already cut around the macros and their halos. Row segments
  # are kept by their lower edge, with the placed taps.
  set rows [dict create]
  set row_height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set row_height [$box dy]
    dict lappend rows $y [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set row_ys [lsort -integer [dict keys $rows]]
  set site_width [lindex [lindex [dict get $rows [lindex $row_ys 0]] 0] 3]

  # Only the taps are fixed in the rows by now. The logic that the placement
  # without pins left there moves in the global placement.
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set core [$block getCoreArea]
  lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_left core_bottom core_right core_top

  # KEEP-OUTS
  # Blockages, the room in front of each macro's pin edge that its pin wires
  # and input hold buffers need, and as deep a band along each side's span of
  # signal pins for the port buffers and registers.
  set keep_out {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] left bottom right top
    set sums {0 0 0 0}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] != "SIGNAL"} continue
      set pin [$iterm getBBox]
      set x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
      set y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
      set sums [lmap sum $sums distance [list [expr {$x - $left}] [expr {$right - $x}] [expr {$y - $bottom}] [expr {$top - $y}]] {
        expr {$sum + $distance}
      }]
    }
    set side [lindex {west east south north} [lsearch -real $sums [tcl::mathfunc::min {*}$sums]]]
    switch $side {
      west  { lappend keep_out [list [expr {$left - $pin_room}] $bottom $left $top] }
      east  { lappend keep_out [list $right $bottom [expr {$right + $pin_room}] $top] }
      south { lappend keep_out [list $left [expr {$bottom - $pin_room}] $right $bottom] }
      north { lappend keep_out [list $left $top $right [expr {$top + $pin_room}]] }
    }
  }
  set die [$block getDieArea]
  set spans [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[$shape xMin] <= [$die xMin]} {
          dict lappend spans west [um [$shape yMin]] [um [$shape yMax]]
        } elseif {[$shape xMax] >= [$die xMax]} {
          dict lappend spans east [um [$shape yMin]] [um [$shape yMax]]
        } elseif {[$shape yMin] <= [$die yMin]} {
          dict lappend spans south [um [$shape xMin]] [um [$shape xMax]]
        } else {
          dict lappend spans north [um [$shape xMin]] [um [$shape xMax]]
        }
      }
    }
  }
  if {[dict size $spans] == 0} {
    utl::error FLW 986 "No pin is placed, so the pin edges are unknown"
  }
  dict for {side along} $spans {
    set low [expr {[tcl::mathfunc::min {*}$along] - $pin_room}]
    set high [expr {[tcl::mathfunc::max {*}$along] + $pin_room}]
    switch $side {
      west  { lappend keep_out [list [um [$die xMin]] $low [expr {$core_left + $pin_room}] $high] }
      east  { lappend keep_out [list [expr {$core_right - $pin_room}] $low [um [$die xMax]] $high] }
      south { lappend keep_out [list $low [um [$die yMin]] $high [expr {$core_bottom + $pin_room}]] }
      north { lappend keep_out [list $low [expr {$core_top - $pin_room}] $high [um [$die yMax]]] }
    }
  }
  utl::info FLW 981 "[llength $keep_out] keep-out boxes for spare cells"

  # PLACES
  # A group takes two adjacent rows from a site, clear of taps, keep-outs and
  # other groups.
  set groups {}

  proc overlaps {a b} {
    lassign $a al ab ar at
    lassign $b bl bb br bt
    return [expr {$al < $br && $bl < $ar && $ab < $bt && $bb < $at}]
  }

  proc segment_at {y x0 x1} {
    variable rows
    if {![dict exists $rows $y]} {
      return {}
    }
    foreach segment [dict get $rows $y] {
      lassign $segment left right
      if {$x0 >= $left && $x1 <= $right} {
        return $segment
      }
    }
    return {}
  }

  proc free_at {y x0 x1} {
    variable taken
    if {![dict exists $taken $y]} {
      return 1
    }
    foreach span [dict get $taken $y] {
      if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
        return 0
      }
    }
    return 1
  }

  proc legal {y x} {
    variable row_height
    variable group_width
    variable keep_out
    variable groups
    set x1 [expr {$x + [ord::microns_to_dbu $group_width]}]
    foreach row [list $y [expr {$y + $row_height}]] {
      if {[segment_at $row $x $x1] == {} || ![free_at $row $x $x1]} {
        return 0
      }
    }
    set box [list [um $x] [um $y] [um $x1] [um [expr {$y + 2 * $row_height}]]]
    foreach other [concat $keep_out [lmap group $groups {lindex $group 2}]] {
      if {[overlaps $box $other]} {
        return 0
      }
    }
    return 1
  }

  # The legal place nearest a point, searched outwards over rows and sites.
  proc nearest_place {px py limit} {
    variable row_ys
    variable site_width
    set step [expr {4 * $site_width}]
    set found {}
    foreach y $row_ys {
      set dy [expr {abs([um $y] - $py)}]
      if {$dy > $limit} continue
      set reach [ord::microns_to_dbu [expr {$limit - $dy}]]
      set centre [expr {[ord::microns_to_dbu $px] / $step * $step}]
      for {set x [expr {$centre - $reach / $step * $step}]} {$x <= $centre + $reach} {incr x $step} {
        lappend found [list [expr {$dy + abs([um $x] - $px)}] $y $x]
      }
    }
    foreach place [lsort -real -index 0 $found] {
      lassign $place distance y x
      if {[legal $y $x]} {
        return [list $y $x]
      }
    }
    return {}
  }

  proc add_group {place} {
    variable groups
    variable group_width
    variable row_height
    lassign $place y x
    set box [list [um $x] [um $y] [expr {[um $x] + $group_width}] [um [expr {$y + 2 * $row_height}]]]
    lappend groups [list $y $x $box]
  }

  # LATTICE
  # Rows of points dy apart, each row's points 2a apart and offset by a from
  # the next row's. A point of the core is then at most (a + dy) / 2 from a
  # point, Manhattan, and the outer rows and columns lie on the core's edges.
  set columns [expr {int(ceil(($core_right - $core_left) / $radius))}]
  set a [expr {($core_right - $core_left) / $columns}]
  set lattice_rows [expr {int(ceil(($core_top - $core_bottom) / (2.0 * $radius - $a)))}]
  set dy [expr {($core_top - $core_bottom) / $lattice_rows}]
  utl::info FLW 982 [format "Spare lattice: rows %.2f um apart, points %.2f um apart in a row, radius %.2f um" \
    $dy [expr {2.0 * $a}] [expr {($a + $dy) / 2.0}]]

  set snapped 0
  for {set row 0} {$row <= $lattice_rows} {incr row} {
    set py [expr {$core_bottom + $row * $dy}]
    for {set column [expr {$row % 2}]} {$column <= $columns} {incr column 2} {
      set px [expr {$core_left + $column * $a}]
      set place [nearest_place $px $py $radius]
      if {$place == {}} continue
      add_group $place
    }
  }
  set on_lattice [llength $groups]

  # COVERAGE
  # Points along every fourth row stand for the cells. Each uncovered point
  # gets a group at the legal place nearest to it.
  set points {}
  foreach y [lrange $row_ys 0 end] {
    if {[lsearch -exact -integer $row_ys $y] % 4 != 0} continue
    foreach segment [dict get $rows $y] {
      lassign $segment left right
      for {set x [expr {[um $left] + $sample / 2.0}]} {$x < [um $right]} {set x [expr {$x + $sample}]} {
        lappend points [list $x [expr {[um $y] + [um $row_height] / 2.0}]]
      }
    }
  }

  proc distance_to {point box} {
    lassign $point x y
    lassign $box left bottom right top
    return [expr {max(0.0, $left - $x, $x - $right) + max(0.0, $bottom - $y, $y - $top)}]
  }

  proc uncovered {} {
    variable points
    variable groups
    variable radius
    set left {}
    foreach point $points {
      set covered 0
      foreach group $groups {
        if {[distance_to $point [lindex $group 2]] <= $radius} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend left $point
      }
    }
    return $left
  }

  set left [uncovered]
  while {[llength $left]} {
    lassign [lindex $left 0] px py
    set place [nearest_place $px $py $radius]
    if {$place == {}} {
      utl::error FLW 983 "No place for a spare group within $radius um of $px $py"
    }
    add_group $place
    set points $left
    set left [uncovered]
  }
  utl::info FLW 984 "[llength $groups] spare groups, $on_lattice from the lattice, [expr {[llength $groups] - $on_lattice}] to cover the rest"

  # INSTANCES
  # Fixed, untouchable and outside the scan chains. Outputs stay open.
  set number 0
  foreach group [lsort -integer -index 0 [lsort -integer -index 1 $groups]] {
    lassign $group y x
    set prefix [format "spare_%02d" $number]
    set tie_net [odb::dbNet_create $block "${prefix}_lo"]
    set cells {}
    foreach line $content row [list $y [expr {$y + $row_height}]] {
      set orientation [lindex [lindex [dict get $rows $row] 0] 2]
      set cursor $x
      foreach {kind name} $line {
        set master [$db findMaster $name]
        set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
        $inst setOrient $orientation
        $inst setLocation $cursor $row
        $inst setPlacementStatus FIRM
        set cursor [expr {$cursor + [$master getWidth]}]
        lappend cells $inst
      }
    }
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] == "INPUT" || [string match TIELO* [[$inst getMaster] getName]]} {
          $iterm connect $tie_net
        }
      }
    }
    incr number
  }

  # Instances marked untouchable are skipped by global_connect, so the marks
  # come after it.
  global_connect
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  utl::info FLW 985 "[expr {$number * ([llength [lindex $content 0]] + [llength [lindex $content 1]]) / 2}] spare cells placed"
}
