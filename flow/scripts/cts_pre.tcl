# CLOCK WIRE ESTIMATE
# The platform's clock wire value (51 ohm/um) is far above the M5 the trees
# are routed on (19 ohm/um), which would make the builder buffer too deep.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of their registers. Their clock pins are taken off here, with their
# clock kept in a property, and joined to their domain's register tree after
# the tree is built (cts_post.tcl).
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL"} continue
    set clocks [get_property [get_pins [$iterm getName]] clocks]
    if {[llength $clocks] != 1} {
      utl::error FLW 980 "Macro pin [$iterm getName] has [llength $clocks] clocks"
    }
    set property_name "qsmp_clock_[[$iterm getMTerm] getName]"
    odb::dbStringProperty_create $inst $property_name [get_name [lindex $clocks 0]]
    $iterm disconnect
    incr detached
  }
}
utl::info FLW 981 "Macro clock pins taken off the clock nets: $detached"

# DIVIDER GATES AND RING CLOCK MUX
# The builder would hang the divider gates on a leaf of the clk_core tree,
# or on a macro tree that it delays to the leaves, so every divided register
# would come a whole clk_core tree late. The gates and the mux input that
# carries clk_core in shift mode are taken off the port net and joined to it
# again after the tree, ahead of the clk_core root buffer.
set port_net [[$block findBTerm clk_core] getNet]
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[get_property [get_pins [$iterm getName]] is_register_clock]} continue
  odb::dbStringProperty_create [$iterm getInst] qsmp_root_pin [[$iterm getMTerm] getName]
  $iterm disconnect
  utl::info FLW 982 "Taken off the clk_core port net: [$iterm getName]"
}

# CLK_CORE ROOT BUFFER
# The port's driver (BUFx2 in the constraints) cannot drive the trunk from
# the south edge, which gave 257 ps of slew and 121 ps at the port. A strong
# buffer at the pin drives the tree, and after the tree also the divider
# gates.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_y [ord::dbu_to_microns [$core yMin]]
insert_buffer -net [get_nets [$port_net getName]] -buffer_cell $::env(QSMP_ROOT_BUFFER) \
  -location [list $root_x $root_y] -buffer_name clk_core_root_buffer -net_name clk_core_root

# FORWARDED CLOCK
# The port buffer of clk_east would load the root of the clk_div2 tree. It
# is taken off, and cts_post.tcl feeds it from the tree near the east
# registers.
set forward_net [[$block findBTerm clk_east] getNet]
foreach iterm [$forward_net getITerms] {
  if {![$iterm isOutputSignal]} continue
  set buffer [$iterm getInst]
  foreach input [$buffer getITerms] {
    if {[$input isInputSignal]} {
      odb::dbStringProperty_create $buffer qsmp_forward_pin [[$input getMTerm] getName]
      $input disconnect
      utl::info FLW 983 "Forwarding buffer [$buffer getName] taken off the clk_div2 net"
    }
  }
}

# SCAN OUTPUT BUFFERS
# Stitching joined each scan_out port to the last flop's output, which also
# feeds logic, after the flow had buffered the ports. Such a port gets a
# buffer of its own beside the pin. The port keeps its net and the flop and
# its loads move to a new one, because a net that keeps the port's name
# would merge with the port in the written netlist.
set port_buffer [[ord::get_db] findMaster $::env(QSMP_PORT_BUFFER)]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  set logic 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr logic
    }
  }
  if {!$logic} continue
  regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ name
  set buffer [odb::dbInst_create $block $port_buffer "${name}_buffer"]
  set chain_net [odb::dbNet_create $block "${name}_chain"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $chain_net
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $chain_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax], ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
  $buffer setLocation $x [$core yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 995 "[$bterm getName] buffered by [$buffer getName]"
}
global_connect
