set db [ord::get_db]
set block [ord::get_db_block]

# MODULE INSTANCES
# The placed netlist is flat, so the module of each kept instance is read from
# the hierarchical synthesis netlist, where it is named TYPE$TOP.PATH.
set ::module_paths [dict create]
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^module \\(\w+)\$\w+\.(\S+) } $line -> type path]} {
    dict lappend ::module_paths $type "$path."
  }
}
close $netlist

proc dotted_name {inst} {
  return [string map {\\ "" / .} [$inst getName]]
}

proc module_of {inst types} {
  set name [dotted_name $inst]
  foreach type $types {
    if {![dict exists $::module_paths $type]} continue
    foreach path [dict get $::module_paths $type] {
      if {[string first $path $name] == 0} {
        return $path
      }
    }
  }
  return ""
}

proc is_flop {inst} {
  return [string match DFFHQN* [[$inst getMaster] getName]]
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# The flop, if any, that feeds this one's D through inverters and buffers.
proc flop_before {inst} {
  set driver [driver_of [$inst findITerm D]]
  for {set depth 0} {$depth < 4 && $driver != ""} {incr depth} {
    if {[is_flop $driver]} {
      return $driver
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set driver [driver_of [lindex $inputs 0]]
  }
  return ""
}

# FLOPS KEPT OUT OF THE CHAINS
# The clock generator's flops (divider, reset synchronizers and reset
# pipelines), every other reset synchronizer, and the first stage of each
# two-flop synchronizer, whose D is asynchronous.
set flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    lappend flops $inst
  }
}

set kept [dict create]
set sync_groups [dict create]
foreach inst $flops {
  if {[module_of $inst {qsmp_clkgen qsmp_reset_sync}] != ""} {
    dict set kept [$inst getName] 1
    continue
  }
  set sync [module_of $inst qsmp_sync]
  if {$sync != ""} {
    dict lappend sync_groups $sync $inst
  }
}
dict for {sync members} $sync_groups {
  foreach inst $members {
    if {[lsearch -exact $members [flop_before $inst]] < 0} {
      dict set kept [$inst getName] 1
    }
  }
}

# SWAP TO SCAN FLOPS
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable == "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $kept $name]} continue
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    utl::error FLW 930 "No scan twin for [[$inst getMaster] getName] ($name)"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net != "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![dict exists $kept [$inst getName]]} {
    utl::error FLW 931 "Flop [$inst getName] ($master) was not swapped"
  }
}
utl::info FLW 932 "Scan flops $swapped, flops kept out of the chains [dict size $kept]"
