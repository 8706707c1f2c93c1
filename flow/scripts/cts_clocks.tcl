source $::env(QSMP_SCRIPTS)/clock_arrivals.tcl
set block [ord::get_db_block]

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# DIVIDER GATES
set root_buffer [[lindex [[[$block findBTerm clk_core] getNet] getITerms] 0] getInst]
set root_net [[$root_buffer getFirstOutput] getNet]
set ring_mux_pin ""
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst qsmp_root_pin]
  if {$property == "NULL"} continue
  set iterm [$inst findITerm [$property getValue]]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect $root_net
    utl::info FLW 984 "[$inst getName] joined to [$root_net getName]"
  } else {
    set ring_mux_pin $iterm
  }
}
estimate_parasitics -placement

# CLK_CORE TRUNK
# The root buffer sits at the clk_core pin on the south edge, 45 um below
# the tree's first buffer and the divider gates, and that one net gave the
# div2 gate 58.7 ps of clock transition at SS. A second strong buffer at
# the centre of the net's loads drives them over short wires, and every
# branch takes its delay alike.
set load_x 0
set load_y 0
set loads {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lappend loads $iterm
  lassign [pin_location $iterm] x y
  incr load_x $x
  incr load_y $y
}
set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $::env(QSMP_ROOT_BUFFER)] clk_core_trunk_buffer]
set trunk_net [odb::dbNet_create $block clk_core_trunk]
$trunk_net setSigType CLOCK
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $trunk_net
}
foreach iterm [$trunk getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm connect $root_net
  } elseif {[$iterm isOutputSignal]} {
    $iterm connect $trunk_net
  }
}
$trunk setLocation [expr {$load_x / [llength $loads]}] [expr {$load_y / [llength $loads]}]
$trunk setPlacementStatus PLACED
set root_net $trunk_net
utl::info FLW 996 "[$trunk getName] drives [llength $loads] clock pins from [lmap value [$trunk getLocation] {ord::dbu_to_microns $value}]"
estimate_parasitics -placement

# TREE NET SPLIT
# The tree builder leaves some nets of a tree buffer with loads on one side
# of the driver or spread far from it. Run 24's two worst clk_core level-4
# nets read 53.0 and 53.6 ps at SS on this estimate and 59.7 and 57.7 ps once
# routed, where the driver's own output slew was 34.6 ps: the wire to the far
# loads makes most of it, so a larger driver alone does not bring them under
# the 54 ps target. A tree buffer's net whose estimated slew exceeds
# QSMP_TREE_SLEW_TARGET at SS is split here, before the routes exist: its
# loads are parted in two groups by location, and the group farther from the
# driver moves to a copy of the driver, fed from the driver's own input net.
# The copy stands on the line from the driver to that group's centre, where
# the worst slew of the driver's input net and the two split nets is lowest;
# a split that does not lower it is undone. Both groups then see less wire
# and load, so their arrivals come a few ps earlier; the setup repair and the
# crossing trim below read the split tree.
proc tree_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nets_slew {nets} {
  estimate_parasitics -placement
  set worst 0.0
  foreach net $nets {
    set worst [expr {max($worst, [tree_net_slew $net])}]
  }
  return $worst
}

proc split_tree_net {block driver net index} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm [pin_location $iterm]]
    }
  }
  if {[llength $loads] < 2} {
    return 0
  }
  # Seeds: the load farthest from the driver and the load farthest from it.
  set origin [pin_location [$driver getFirstOutput]]
  set far [lindex [lsort -integer -decreasing -index 0 [lmap load $loads {list [manhattan $origin [lindex $load 1]] [lindex $load 1]}]] 0 1]
  set near [lindex [lsort -integer -decreasing -index 0 [lmap load $loads {list [manhattan $far [lindex $load 1]] [lindex $load 1]}]] 0 1]
  set centres [list $near $far]
  for {set step 0} {$step < 20} {incr step} {
    set groups {{} {}}
    foreach load $loads {
      set side [expr {[manhattan [lindex $load 1] [lindex $centres 1]] < [manhattan [lindex $load 1] [lindex $centres 0]]}]
      lset groups $side [concat [lindex $groups $side] [list $load]]
    }
    if {[lindex $groups 0] == {} || [lindex $groups 1] == {}} {
      return 0
    }
    set centres [lmap group $groups {
      set x 0
      set y 0
      foreach load $group {
        incr x [lindex $load 1 0]
        incr y [lindex $load 1 1]
      }
      list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    }]
  }
  set moved [expr {[manhattan $origin [lindex $centres 1]] > [manhattan $origin [lindex $centres 0]]}]
  set input [input_net $driver]
  set before [nets_slew [list $input $net]]
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split$index"]
  set copy_net [odb::dbNet_create $block "[$net getName]_split$index"]
  $copy_net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $copy_net
    }
  }
  foreach load [lindex $groups $moved] {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $copy_net
  }
  # The copy goes where the worst slew of the three nets is lowest, on the
  # line from the driver to the moved group's centre: at the centre its
  # input wire can load the driver's own input net more than it relieves
  # the split net.
  lassign [$driver getLocation] driver_x driver_y
  lassign [lindex $centres $moved] centre_x centre_y
  set best ""
  foreach fraction {1.0 0.75 0.5 0.25 0.0} {
    set x [expr {round($driver_x + $fraction * ($centre_x - $driver_x))}]
    set y [expr {round($driver_y + $fraction * ($centre_y - $driver_y))}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set worst [nets_slew [list $input $net $copy_net]]
    if {$best == "" || $worst < $best} {
      set best $worst
      set best_location [list $x $y]
    }
  }
  if {$best >= $before} {
    foreach load [lindex $groups $moved] {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
    }
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $copy_net
    estimate_parasitics -placement
    utl::info FLW 957 [format "%s: no split does better than %.1f ps, left as it is" [$net getName] $before]
    return 0
  }
  $copy setLocation {*}$best_location
  utl::info FLW 997 [format "%s: %d of %d loads moved to %s at (%.1f, %.1f), %.1f ps to %.1f ps" [$net getName] \
    [llength [lindex $groups $moved]] [llength $loads] [$copy getName] \
    {*}[lmap value $best_location {ord::dbu_to_microns $value}] $before $best]
  return 1
}

set tree_target $::env(QSMP_TREE_SLEW_TARGET)
set split_index 0
set kept {}
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set over {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_macro_* [$inst getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    set slew [tree_net_slew $net]
    if {$slew > $tree_target} {
      lappend over [list $inst $net $slew]
    }
  }
  utl::info FLW 998 [format "Split round %d: %d tree nets over %.1f ps at SS" $round [llength $over] $tree_target]
  if {$over == {}} break
  set split 0
  foreach entry $over {
    lassign $entry inst net slew
    if {[dict exists $kept [$net getName]]} continue
    utl::info FLW 999 [format "%s reads %.1f ps" [$net getName] $slew]
    if {[split_tree_net $block $inst $net [incr split_index]]} {
      incr split
    } else {
      dict set kept [$net getName] 1
    }
  }
  if {!$split} break
}
estimate_parasitics -placement

# RING CLOCK MUX
# In shift mode the ring registers take clk_core through the mux and the
# ring tree, which is much shallower than the clk_core tree. With scan_mode
# held high for the moment, the mux input is tried on each clk_core tree net
# above the leaves and stays on the one that brings the ring registers
# nearest the clk_core registers' mean.
set sinks [domain_sinks]
set slow [lindex [sta::scenes] 0]
proc mean_arrival {pins clock corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [middle [dict get [clock_arrivals $pin] $clock $corner]]}]
  }
  return [expr {$total / [llength $pins]}]
}
set core_mean [mean_arrival [dict get $sinks clk_core] clk_core $slow]
set ring_sinks [dict get $sinks clk_ring]
set candidates [list $root_net]
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && ![string match clkbuf_leaf_* [$inst getName]]} {
    set net [[$inst getFirstOutput] getNet]
    if {[string match *clk_core* [$net getName]]} {
      lappend candidates $net
    }
  }
}
set_case_analysis 1 [get_ports scan_mode]
set best_error ""
foreach net $candidates {
  $ring_mux_pin connect $net
  sta::worst_slack_cmd max
  set error [expr {[mean_arrival $ring_sinks clk_core $slow] - $core_mean}]
  if {$best_error == "" || abs($error) < abs($best_error)} {
    set best_net $net
    set best_error $error
  }
}
$ring_mux_pin connect $best_net
set_case_analysis 0 [get_ports scan_mode]
utl::info FLW 994 [format "Ring clock mux joined to %s, %+.1f ps from the clk_core mean in shift mode" \
  [$best_net getName] $best_error]
estimate_parasitics -placement

# MACRO CLOCK PINS
# A macro gets a buffer of its own beside its clock pins, fed from a net
# above the leaf buffer of its nearest register, because on a leaf net the
# macro pins (up to 20 fF for the two of a register file) came 80 ps late.
# The macro inputs need 50 ps of hold, so the buffer moves one level further
# up where that keeps the macro within QSMP_MACRO_ADVANCE of its domain's
# latest register at SS. Higher up, the 16 buffers and their wires slowed the
# upper nets of the trees, by 200 ps in clk_div4. The read data follow the
# clock by 150 ps or more, so the registers that the macros feed keep their
# hold.

set advance $::env(QSMP_MACRO_ADVANCE)
set sinks [domain_sinks]
set latest {}
dict for {clock pins} $sinks {
  set times [lmap pin $pins {lindex [dict get [clock_arrivals $pin] $clock $slow] 1}]
  dict set latest $clock [tcl::mathfunc::max {*}$times]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    set property [odb::dbStringProperty_find $inst "qsmp_clock_[[$iterm getMTerm] getName]"]
    if {$property != "NULL"} {
      lappend clock_pins $iterm
      set clock [$property getValue]
    }
  }
  if {$clock_pins == {}} continue
  lassign [pin_location [lindex $clock_pins 0]] x y
  set best ""
  foreach pin [dict get $sinks $clock] {
    set register [sta::sta_to_db_pin $pin]
    lassign [pin_location $register] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  # The macro's path in the new names would read as hierarchy, so every
  # other character becomes an underscore.
  set leaf_buffer [[[$best getNet] getFirstOutput] getInst]
  regsub -all {[^A-Za-z0-9]+} [$inst getName] _ macro_name
  set macro_net [odb::dbNet_create $block "clknet_macro_$macro_name"]
  $macro_net setSigType CLOCK
  # The two clock pins of a register file load a leaf buffer with 50 fF,
  # which gave 89 ps of transition at SS, so these get a stronger buffer.
  set master [$leaf_buffer getMaster]
  if {[llength $clock_pins] > 1} {
    set master [[ord::get_db] findMaster $::env(QSMP_MACRO_BUFFER)]
  }
  set buffer [odb::dbInst_create $block $master "clkbuf_macro_$macro_name"]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [input_net $leaf_buffer]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $macro_net
    }
  }
  foreach iterm $clock_pins {
    $iterm connect $macro_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer_input $iterm
    }
  }
  set macro_pin [get_pins [[lindex $clock_pins 0] getName]]
  set candidates [list [input_net $leaf_buffer]]
  set driver [[input_net $leaf_buffer] getFirstOutput]
  if {$driver != "NULL" && [string match clkbuf_* [[$driver getInst] getName]]} {
    set parent [input_net [$driver getInst]]
    set parent_driver [$parent getFirstOutput]
    if {$parent_driver != "NULL" && [string match clkbuf_* [[$parent_driver getInst] getName]]} {
      lappend candidates $parent
    }
  }
  set chosen ""
  foreach net $candidates {
    $buffer_input connect $net
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrival [lindex [dict get [clock_arrivals $macro_pin] $clock $slow] 1]
    if {$chosen != "" && $arrival < [dict get $latest $clock] - $advance} break
    set chosen $net
    set chosen_arrival $arrival
  }
  $buffer_input connect $chosen
  utl::info FLW 985 [format "%s clocked by %s from %s, %.1f ps at SS against the latest register at %.1f" \
    [$inst getName] [$buffer getName] [$chosen getName] $chosen_arrival [dict get $latest $clock]]
}
estimate_parasitics -placement

# FORWARDED CLOCK
# The forwarding buffer at the clk_east pin takes the clk_div2 tree one level
# above the leaf buffer that serves most of the east port registers, so that
# the port sits at the depth of those registers. Delay cells ahead of the
# buffer then close what is left against the registers' mean arrival.
set delay_cell $::env(QSMP_DELAY_CELL)
set sinks [domain_sinks]
set ::slow [lindex [sta::scenes] 0]
set ::east_registers {}
set leaf_counts {}
foreach pin [get_fanin -to [get_ports {east_data[*] east_valid east_block[*] east_alarm}] -startpoints_only -flat] {
  if {[get_property $pin direction] != "input"} continue
  lappend ::east_registers $pin
  dict incr leaf_counts [[[sta::sta_to_db_pin $pin] getNet] getName]
}
set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_counts] 0]
set leaf_buffer [[[$block findNet $leaf] getFirstOutput] getInst]
set tap_net [input_net $leaf_buffer]
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst qsmp_forward_pin]
  if {$property != "NULL"} {
    set forward_pin [$inst findITerm [$property getValue]]
  }
}
$forward_pin connect $tap_net
# The flow's BUFx2 at the pin gave 65 ps of transition at SS on the clk_east
# net, over the clock-path limit, so the forwarding buffer is upsized.
[$forward_pin getInst] swapMaster [[ord::get_db] findMaster $::env(QSMP_FORWARD_BUFFER)]
set ::forward_output [get_pins [[[$forward_pin getInst] getFirstOutput] getName]]
$tap_net setSigType CLOCK
estimate_parasitics -placement
utl::info FLW 986 "[[$forward_pin getInst] getName] fed from [$tap_net getName], above [$leaf_buffer getName]"

# With several corners loaded, clk_east's own latency mixes the corners
# over its whole path, so the forwarding buffer's output is measured on
# clk_div2 instead.
proc east_difference {} {
  sta::worst_slack_cmd max
  set ::clock_offsets [source_offsets]
  set times {}
  foreach pin $::east_registers {
    lappend times [middle [dict get [clock_arrivals $pin] clk_div2 $::slow]]
  }
  set port [middle [dict get [clock_arrivals $::forward_output] clk_div2 $::slow]]
  return [expr {$port - [tcl::mathop::+ {*}$times] / [llength $times]}]
}

set forward_location [[$forward_pin getInst] getLocation]
for {set step 0} {$step < 8} {incr step} {
  set difference [east_difference]
  utl::info FLW 987 [format "clk_east against the east registers: %+.1f ps" $difference]
  if {$difference > -10} break
  insert_buffer -net [get_nets [[$forward_pin getNet] getName]] -load_pins [get_pins [$forward_pin getName]] \
    -buffer_cell $delay_cell -location [lmap value $forward_location {ord::dbu_to_microns $value}] \
    -buffer_name clk_east_delay -net_name clk_east_delay
  [$forward_pin getNet] setSigType CLOCK
  estimate_parasitics -placement
}

# CROSSING TRIM
# Each round takes the worst crossing path, at either corner, and puts a
# delay cell on the leaf net of its earlier register, ahead of every
# crossing register on that net that is only ever the earlier side. The
# target leaves room under the 40 ps of the design review for routing.
set trim_target $::env(QSMP_CROSSING_TARGET)
set pairs {}
foreach {from to} {clk_core clk_div2 clk_core clk_div4 clk_div2 clk_core clk_div4 clk_core} {
  foreach pair [crossing_pairs $from $to] {
    lappend pairs [list {*}$pair $from $to]
  }
}
utl::info FLW 988 "Crossing paths between clk_core and the divided clocks: [llength $pairs]"

set inserted 0
for {set round 0} {$round < 40} {incr round} {
  sta::worst_slack_cmd max
  set worst 0.0
  set early_pins {}
  set late_pins {}
  foreach pair $pairs {
    lassign $pair launch capture from to
    set launch_times [dict get [clock_arrivals $launch] $from]
    set capture_times [dict get [clock_arrivals $capture] $to]
    foreach corner [dict keys $launch_times] {
      set skew [expr {[middle [dict get $capture_times $corner]] - [middle [dict get $launch_times $corner]]}]
      if {abs($skew) <= $trim_target} continue
      set early [expr {$skew > 0 ? $launch : $capture}]
      set late [expr {$skew > 0 ? $capture : $launch}]
      dict set early_pins [get_full_name $early] $early
      dict set late_pins [get_full_name $late] 1
      if {abs($skew) > abs($worst)} {
        set worst $skew
        set worst_early $early
      }
    }
  }
  utl::info FLW 989 [format "Trim round %d: worst crossing skew %+.1f ps" $round $worst]
  if {$worst == 0.0} break

  set leaf_net [[sta::sta_to_db_pin $worst_early] getNet]
  set loads {}
  dict for {name pin} $early_pins {
    if {![dict exists $late_pins $name] && [[sta::sta_to_db_pin $pin] getNet] == $leaf_net} {
      lappend loads $pin
    }
  }
  if {$loads == {}} {
    utl::warn FLW 992 "No register on [$leaf_net getName] can be delayed alone, trim stops"
    break
  }
  lassign [[[sta::sta_to_db_pin $worst_early] getInst] getLocation] x y
  insert_buffer -net [get_nets [$leaf_net getName]] -load_pins $loads -buffer_cell $delay_cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name crossing_delay -net_name crossing_delay
  [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
  incr inserted
  estimate_parasitics -placement
}
utl::info FLW 993 "Crossing trim inserted $inserted delay cells"
