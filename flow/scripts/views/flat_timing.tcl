# LIBRARIES OF ONE CORNER
foreach file $::env(QSMP_VIEW_LIBS) {
  read_liberty $file
}

# DESIGN
read_verilog $::env(QSMP_VIEW_NETLIST)
link_design qsmp
read_spef $::env(QSMP_VIEW_SPEF)

# Drivers without parasitics are allowed only where nothing is loaded, such
# as the outputs of the tree's dummy loads.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  set loads 0
  if {$pin != ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net != ""} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    }
  }
  puts "@@ unannotated $name $loads"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(QSMP_VIEW_SDC)

# INPUTS
# Setup and hold at a port, as the timing model counts them: the data delay
# from the port against the clock latency at the register, with the
# register's own check.
proc path_ends {args} {
  return [find_timing_paths {*}$args -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint]
}

proc launch_edge {path} {
  if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } [$path tag] -> clock mark]} {
    error "no clock edge in the tag [$path tag]"
  }
  set edge [expr {$mark == "^" ? "rise" : "fall"}]
  return [list $clock $edge [[sta::find_clock $clock] time $edge]]
}

# Arrivals at every pin, for the clock outputs below.
sta::worst_slack_cmd max
sta::worst_slack_cmd min

foreach port [get_ports -quiet *] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  set direction [get_property $port direction]
  if {[sta::is_clock $pin]} {
    # CLOCK OUTPUTS
    # The latency from each clock edge to a forwarded clock port.
    if {$direction != "output"} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock mark]} {
            set edge [expr {$mark == "^" ? "rise" : "fall"}]
            set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
            puts "@@ clock_output $name ${edge}_edge $transition $side $clock $latency"
          }
        }
        $paths finish
      }
    }
    continue
  }
  foreach edge {rise fall} {
    if {$direction == "input"} {
      foreach side {max min} {
        foreach end [path_ends -${edge}_from $port -path_delay $side] {
          set data [expr {[[$end path] arrival] - [[[$end path] start_path] arrival]}]
          set clock_delay [$end target_clk_delay]
          if {$side == "max"} {
            set figure [expr {$data - $clock_delay + [$end margin]}]
            set kind setup
          } else {
            set figure [expr {$clock_delay + [$end margin] - $data}]
            set kind hold
          }
          set target [$end target_clk_edge]
          set target_edge [expr {[sta::ClockEdge_transition $target] == "^" ? "rise" : "fall"}]
          puts "@@ input $name $edge $kind [get_full_name [$end target_clk]] $target_edge $figure [get_full_name [$end pin]]"
        }
      }
    } else {
      # OUTPUTS
      # Clock to output counts from the launching clock edge.
      foreach side {max min} {
        foreach end [path_ends -${edge}_to $port -path_delay $side] {
          lassign [launch_edge [$end path]] clock clock_edge time
          puts "@@ output $name $edge $side $clock ${clock_edge}_edge [expr {[$end data_arrival_time] - $time}]"
        }
      }
    }
  }
}
# CLOCK LATENCY
# Earliest and latest clock arrival at the clock pin of every register,
# latch, clock gate and macro, by clock edge.
set latencies [dict create]
foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach side {max min} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock mark]} {
          continue
        }
        set edge [expr {$mark == "^" ? "rise" : "fall"}]
        set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
        set key [list $clock $edge $transition $side]
        if {![dict exists $latencies $key]
            || ($side == "max" && $latency > [dict get $latencies $key])
            || ($side == "min" && $latency < [dict get $latencies $key])} {
          dict set latencies $key $latency
        }
      }
      $paths finish
    }
  }
}
dict for {key latency} $latencies {
  puts "@@ latency [join $key] $latency"
}
puts "@@ end"
