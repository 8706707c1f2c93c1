# PAIRS
# Every corner reads its early library for min delays and its late library
# for max delays, as the chip does.
set corners [lmap {corner early late} $::env(QSMP_VIEW_PAIRS) {set corner}]
define_corners {*}$corners
foreach {corner early late} $::env(QSMP_VIEW_PAIRS) {
  read_liberty -corner $corner -min $early
  read_liberty -corner $corner -max $late
}

# TOP
# Every pin of the model is wired to a top port of its own name.
read_verilog $::env(QSMP_VIEW_CHIP)
link_design qsmp_chip

# CLOCKS AND PORTS
# Propagated clocks, so that the model's clock tree arcs are not taken off
# its arcs, and the constraints' loads on the outputs.
foreach clock $::env(QSMP_VIEW_CLOCKS) {
  create_clock -name $clock -period 10000 [get_ports $clock]
}
set_propagated_clock [all_clocks]
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $::env(QSMP_VIEW_CLOCKS)} {
    lappend inputs $port
  }
}
foreach clock $::env(QSMP_VIEW_CLOCKS) {
  set_input_delay 0 -clock $clock -add_delay $inputs
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
source $::env(QSMP_VIEW_LOADS)

proc path_ends {args} {
  return [find_timing_paths {*}$args -group_path_count 1000 -endpoint_path_count 16]
}

# INPUTS
# The model's own setup and hold requirement at each input pin.
foreach corner $corners {
  foreach side {max min} {
    set figures [dict create]
    foreach end [path_ends -to [get_pins u_block/*] -path_delay $side -scenes $corner] {
      if {![$end is_check]} {
        continue
      }
      set target [$end target_clk_edge]
      set edge [expr {[sta::ClockEdge_transition $target] == "^" ? "rise" : "fall"}]
      set transition [expr {[$end end_transition] == "^" ? "rise" : "fall"}]
      set kind [expr {$side == "max" ? "setup" : "hold"}]
      set key [list [get_name [sta::ClockEdge_clock $target]] $edge $kind $transition]
      dict set figures [get_full_name [$end pin]] $key [expr {1e12 * [$end margin]}]
    }
    dict for {pin entries} $figures {
      dict for {key margin} $entries {
        puts "@@ input $corner [lindex [split $pin /] end] [join $key] $margin"
      }
    }
  }
}

# OUTPUTS
# Arrival at each output port after each clock edge, early and late.
foreach corner $corners {
  foreach side {max min} {
    foreach end [path_ends -to [all_outputs] -path_delay $side -scenes $corner] {
      set path [$end path]
      if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } [$path tag] -> clock mark]} {
        continue
      }
      set edge [expr {$mark == "^" ? "rise" : "fall"}]
      set transition [expr {[$end end_transition] == "^" ? "rise" : "fall"}]
      set arrival [expr {1e12 * ([$end data_arrival_time] - [[sta::find_clock $clock] time $edge])}]
      puts "@@ output $corner [get_full_name [$end pin]] $clock $edge $transition $side $arrival"
    }
  }
}
puts "@@ end"
