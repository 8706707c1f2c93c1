# LIBRARIES OF ONE CORNER
foreach file $::env(QSMP_VIEW_LIBS) {
  read_liberty $file
}

# DESIGN
read_db $::env(QSMP_VIEW_ODB)
read_spef $::env(QSMP_VIEW_SPEF)

# CONSTRAINTS
# The port budgets count from the registers' mean clock arrival, which
# exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(QSMP_VIEW_SDC)

# A Liberty cell can only be clocked at its own pins, so arcs of clk_div2,
# clk_div4 and clk_east would be left out. Without the generated clocks
# clk_core reaches their registers and port through the divider gates, and
# the arcs keep the latency of the gates. Every generated clock starts with
# a rising clk_core edge, so the times do not move.
set generated [get_clocks -quiet -filter is_generated]
puts "@@ generated [lmap clock $generated {get_name $clock}]"
if {[llength $generated]} {
  delete_generated_clock $generated
}

# Arrivals at every pin, early and late. Every figure below is in ps.
sta::worst_slack_cmd max
sta::worst_slack_cmd min

proc edge_name {mark} {
  return [expr {$mark == "^" ? "rise" : "fall"}]
}

# OUTPUTS
# Early and late arrival at each output pin after each clock edge, so the
# port wire and the constraints' load are counted in. A clock output lists
# only the transitions that its clock really makes.
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] != "output"} {
    continue
  }
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  set vertex [lindex [$pin vertices] 0]
  set figures [dict create]
  foreach transition {rise fall} {
    foreach side {max min} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^])} [$path tag] -> clock mark]} {
          continue
        }
        set edge [edge_name $mark]
        set delay [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $edge])}]
        set key [list $clock $edge $transition $side]
        if {![dict exists $figures $key]} {
          dict set figures $key $delay
        } elseif {$side == "max"} {
          dict set figures $key [expr {max([dict get $figures $key], $delay)}]
        } else {
          dict set figures $key [expr {min([dict get $figures $key], $delay)}]
        }
      }
      $paths finish
    }
  }
  dict for {key delay} $figures {
    puts "@@ output $name [join $key] $delay"
  }

  set bterm [[ord::get_db_block] findBTerm $name]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      puts "@@ driver $name [[[$iterm getInst] getMaster] getName]"
    }
  }
}

# INPUTS
# Setup and hold at each input as the writer counts them (data delay from
# the port against the clock latency at the register, with the register's
# own check), but with the derates that sign-off applies to both paths.
foreach port [get_ports -quiet *] {
  set pin [sta::get_port_pin $port]
  if {[get_property $port direction] != "input" || [sta::is_clock $pin]} {
    continue
  }
  set name [get_full_name $port]
  set figures [dict create]
  foreach transition {rise fall} {
    foreach side {max min} {
      foreach end [find_timing_paths -${transition}_from $port -path_delay $side \
                     -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set path [$end path]
        set data [expr {[$path arrival] - [[$path start_path] arrival]}]
        set clock_delay [$end target_clk_delay]
        if {$side == "max"} {
          set kind setup
          set figure [expr {1e12 * ($data - $clock_delay + [$end margin])}]
        } else {
          set kind hold
          set figure [expr {1e12 * ($clock_delay + [$end margin] - $data)}]
        }
        set target [$end target_clk_edge]
        set key [list [get_name [sta::ClockEdge_clock $target]] [edge_name [sta::ClockEdge_transition $target]] $kind $transition]
        if {![dict exists $figures $key] || [dict get $figures $key] < $figure} {
          dict set figures $key $figure
        }
      }
    }
  }
  dict for {key figure} $figures {
    puts "@@ input $name [join $key] $figure"
  }
}

# CLOCK LATENCY
# Earliest and latest latency to the registers of each clock port, for the
# clock tree arcs.
foreach clock [all_clocks] {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 5
  set text [sta::redirect_string_end]
  set source ""
  foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> source end]} {
      continue
    }
    if {$source != "" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> early late]} {
      puts "@@ latency [get_name $clock] $source $end $early $late"
      set source ""
    }
  }
}

# TABLE STRUCTURE
# write_timing_model sets the derates aside and gives the late clock to
# output only. Its tables keep their load axis and slope, and build_views.py
# moves them onto the figures measured above. The port loads are taken off
# first, since the writer would add an input's load to its pin capacitance.
# The parasitics are read again, because their reduction keeps the loads it
# was made with.
set_load 0 [concat [all_inputs] [all_outputs]]
read_spef $::env(QSMP_VIEW_SPEF)
write_timing_model -library_name $::env(QSMP_VIEW_LIBRARY) -cell_name qsmp $::env(QSMP_VIEW_MODEL)
puts "@@ model $::env(QSMP_VIEW_MODEL)"
puts "@@ end"
