set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8
set column_width 10.0

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 940 "No port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# SCAN FLOPS BY CLOCK DOMAIN
# Each flop takes the first of its clocks by name. The ring domain comes
# second, so that it lies inside a chain. The scan ports are timed on
# clk_core, and a chain that ended on a ring flop made scan_out an
# asynchronous crossing in functional mode.
set domains [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
  if {[string match spare_* [get_full_name $cell]]} continue
  set clocks {}
  foreach clock [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] clocks] {
    lappend clocks [get_name $clock]
  }
  if {$clocks == {}} {
    utl::error FLW 941 "Scan flop [get_full_name $cell] has no clock"
  }
  dict lappend domains [lindex [lsort $clocks] 0] [sta::sta_to_db_inst $cell]
}

foreach domain [dict keys $domains] {
  if {$domain ni {clk_core clk_ring clk_div2 clk_div4}} {
    utl::error FLW 944 "Scan flops on $domain have no place in the chain order"
  }
}

# LOCATION ORDER
# Within a domain the flops run up and down columns from west to east, so
# that neighbours in a chain are neighbours on the die.
set order {}
foreach domain {clk_core clk_ring clk_div2 clk_div4} {
  if {![dict exists $domains $domain]} continue
  set keyed {}
  foreach inst [dict get $domains $domain] {
    lassign [location $inst] x y
    set column [expr {int($x / $column_width)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst $domain]
  }
  foreach item [lsort -real -index 1 $keyed] {
    lappend sorted $item
  }
  set sorted [lsort -integer -index 0 $sorted]
  foreach item $sorted {
    lappend order [lrange $item 2 3]
  }
  unset sorted
}

# CHAINS
# The ordered flops are cut into eight runs of equal length. Where a run
# passes from one clock tree to the next, a lockup latch (DLLx1, open while
# the launching clock is low) holds the data for half a cycle, so that the
# skew between the trees cannot break hold in shift.
set total [llength $order]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set previous_net [port_net "scan_in\[$chain\]"]
  set previous_domain ""
  set previous_flop ""
  for {set index $first} {$index <= $last} {incr index} {
    lassign [lindex $order $index] inst domain
    if {$previous_flop != "" && $domain != $previous_domain} {
      set vt [lindex [split [[$previous_flop getMaster] getName] _] end]
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$vt] "scan_lockup_$chain\_$index"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous_net [net_of [$latch findITerm Q] "scan_lockup_$chain\_$index\_q"]
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [net_of [$inst findITerm QN] "scan_$chain\_$index"]
    set previous_flop $inst
    set previous_domain $domain
  }

  # The RTL ties scan_out low. The tie is replaced by the end of the chain.
  set out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out getNet]
  $out disconnect
  $out connect $previous_net
  if {$tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  utl::info FLW 942 "Scan chain $chain: [expr {$last - $first + 1}] flops"
}
utl::info FLW 943 "Scan flops $total in $chain_count chains, lockup latches $lockups"
