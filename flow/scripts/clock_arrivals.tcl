# CLOCK ARRIVALS
# In a session with several corners, OpenSTA gives a generated clock one
# source latency for every corner (the earliest and the latest of any
# corner), which puts the slow corner's gate delay into the fast corner and
# the other way round. Each divided clock is shifted here, at each corner,
# to its master's arrival at the gate plus the gate's own delay.
proc source_offsets {} {
  set offsets {}
  if {[llength [sta::scenes]] < 2} {
    return $offsets
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    set source [lindex [get_property $clock sources] 0]
    if {[get_cells -quiet -of_objects $source] == ""} continue
    set name [get_name $clock]
    set reported [raw_arrivals $source]
    foreach input [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == input"] {
      set master [raw_arrivals $input]
      if {[dict size $master] == 0} continue
      dict for {corner times} [dict get $master [lindex [dict keys $master] 0]] {
        sta::redirect_string_begin
        report_dcalc -from $input -to $source -scene $corner -max
        set text [sta::redirect_string_end]
        regexp {Delay = ([-0-9.e]+)} $text -> gate_delay
        set true_time [expr {[tcl::mathop::+ {*}$times] / 2.0 + $gate_delay}]
        set reported_time [expr {[tcl::mathop::+ {*}[dict get $reported $name $corner]] / 2.0}]
        dict set offsets $name $corner [expr {$true_time - $reported_time}]
      }
    }
  }

  # A clock forwarded to a port takes the offset of the clock that drives
  # the port.
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    set source [lindex [get_property $clock sources] 0]
    if {[get_cells -quiet -of_objects $source] != ""} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $source] -filter "direction == output"]
    if {$driver == ""} continue
    foreach master [dict keys [raw_arrivals [lindex $driver 0]]] {
      if {[dict exists $offsets $master]} {
        dict set offsets [get_name $clock] [dict get $offsets $master]
      }
    }
  }
  return $offsets
}

# The arrival of each clock's rising edge at a pin, early and late, in ps,
# as {clock {corner {early late}}}.
proc raw_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} continue
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      if {![dict exists $found $clock $corner]} {
        dict set found $clock $corner [list $time $time]
      }
      lassign [dict get $found $clock $corner] early late
      dict set found $clock $corner [list [expr {min($early, $time)}] [expr {max($late, $time)}]]
    }
    $paths finish
  }
  return $found
}

# As raw_arrivals, with the divided clocks corrected. source_offsets must
# have filled ::clock_offsets.
proc clock_arrivals {pin} {
  set found [raw_arrivals $pin]
  dict for {clock corners} $found {
    dict for {corner times} $corners {
      if {[dict exists $::clock_offsets $clock $corner]} {
        set offset [dict get $::clock_offsets $clock $corner]
        dict set found $clock $corner [list [expr {[lindex $times 0] + $offset}] [expr {[lindex $times 1] + $offset}]]
      }
    }
  }
  return $found
}

proc middle {times} {
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# The clock pins of every register and macro of each domain, as
# {clock {pin ...}}. Clock gates are part of the tree, not its sinks.
proc domain_sinks {} {
  sta::worst_slack_cmd max
  set ::clock_offsets [source_offsets]
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    foreach clock [get_property $pin clocks] {
      dict lappend sinks [get_name $clock] $pin
    }
  }
  return $sinks
}

# Every register pair of a functional path from one clock to the other, as
# a list of {launch_clock_pin capture_clock_pin}. Scan inputs are left out.
proc crossing_pairs {from to} {
  sta::worst_slack_cmd max
  set endpoints {}
  foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [get_property $end endpoint]
  }
  set pairs {}
  foreach endpoint $endpoints {
    if {[get_property $endpoint direction] != "input" || [get_property $endpoint lib_pin_name] in {SI SE}} continue
    set capture [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_clock"]
    if {$capture == ""} continue
    foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
      if {[get_property $start direction] != "input" || ![get_property $start is_clock]} continue
      if {[lsearch -exact [get_name [get_property $start clocks]] $from] >= 0} {
        lappend pairs [list $start [lindex $capture 0]]
      }
    }
  }
  return $pairs
}
