foreach library $::env(QSMP_LIBS) {
  read_liberty $library
}
read_db $::env(QSMP_ODB)
set ::clock_tree_built 1
read_sdc $::env(QSMP_SDC)
set_propagated_clock [all_clocks]
if {$::env(QSMP_SPEF) != ""} {
  read_spef $::env(QSMP_SPEF)
} else {
  source $::env(QSMP_SET_RC)
  estimate_parasitics -placement
}
sta::find_timing

# The clock network: every register clock pin and the pins of the tree in
# their fan-in (buffers, gates and muxes), without the gates' enable logic.
set sinks [all_registers -clock_pins]
set seen [dict create]
foreach pin [concat $sinks [get_fanin -to $sinks -flat]] {
  set name [get_full_name $pin]
  if {[dict exists $seen $name] || ![sta::is_clock $pin]} continue
  dict set seen $name 1
  puts "@@ slew $name [expr {[get_property $pin slew_max] * 1.0}]"
}
puts "@@ pins [dict size $seen]"
puts "@@ end"
