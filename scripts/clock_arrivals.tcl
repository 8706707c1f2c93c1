foreach library $::env(QSMP_LIBS) {
  read_liberty $library
}
read_db $::env(QSMP_ODB)
set ::clock_tree_built 1
read_sdc $::env(QSMP_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
if {$::env(QSMP_SPEF) != ""} {
  read_spef $::env(QSMP_SPEF)
} else {
  source $::env(QSMP_SET_RC)
  estimate_parasitics -placement
}
sta::find_timing
puts "@@ parasitics [expr {$::env(QSMP_SPEF) != "" ? "spef" : "estimated"}]"

# Late and early arrival of the rising clock edge at a pin, by clock, in ps.
proc rise_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock kind]} continue
      if {$kind == "ideal"} {
        error "clock $clock is ideal at [get_full_name $pin]"
      }
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      dict set found $clock $side $time
    }
    $paths finish
  }
  return $found
}

# SOURCE PORTS
# The SDC's driving cell delay lands on the port's net, between the port and
# its first loads.
foreach port {clk_core clk_ring} {
  dict for {clock sides} [rise_arrivals [sta::get_port_pin [get_ports $port]]] {
    if {$clock == $port} {
      puts "@@ port $port [dict get $sides max] [dict get $sides min]"
    }
  }
  set port_net [[[sta::get_port_pin [get_ports $port]] term] net]
  foreach load [get_pins -quiet -of_objects $port_net -filter "direction == input"] {
    dict for {clock sides} [rise_arrivals $load] {
      if {$clock == $port} {
        puts "@@ entry $port [get_full_name $load] [dict get $sides max] [dict get $sides min]"
      }
    }
  }
}

# SINKS
# Clock gates are part of the tree, not its sinks.
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {[string match ICG* $cell]} {
    puts "@@ gate [get_full_name $pin] $cell"
    continue
  }
  dict set register_clock_pins [get_full_name $pin] 1
  set arrivals [rise_arrivals $pin]
  if {[dict size $arrivals] == 0} {
    puts "@@ unclocked [get_full_name $pin] $cell"
  }
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  set driver [expr {$driver == "" ? "port" : [get_full_name $driver]}]
  dict for {clock sides} $arrivals {
    puts "@@ sink [get_full_name $pin] $cell $clock [dict get $sides max] [dict get $sides min] $driver"
  }
}

# CROSSING PATHS
# A propagated path lists its pins from the endpoint back to the clock port.
# The launch register is the one register clock pin among them. Paths that
# start at a port or end at one are counted apart.
foreach pair $::env(QSMP_PAIRS) {
  lassign [split $pair :] launch capture
  set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min_max \
    -group_path_count $::env(QSMP_PATH_LIMIT) -endpoint_path_count $::env(QSMP_PATH_LIMIT) -unique_paths_to_endpoint]
  set ports 0
  foreach end $ends {
    set start ""
    foreach pin [[$end path] pins] {
      if {[dict exists $register_clock_pins [get_full_name $pin]]} {
        set start [get_full_name $pin]
      }
    }
    set target [$end target_clk_path]
    if {$start == "" || ![$end is_check] || $target == "NULL"} {
      incr ports
      continue
    }
    puts "@@ path $launch $capture [$end min_max] $start [get_full_name [$end pin]] [get_full_name [$target pin]]"
  }
  puts "@@ paths $launch $capture [llength $ends] $ports"
}
puts "@@ end"
