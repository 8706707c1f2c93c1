read_db $::env(QSMP_ODB)

# PHYSICAL-ONLY MASTERS
# Fill, decap and tap cells have no signal pin and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
  }
}

write_verilog -remove_cells $physical $::env(QSMP_NETLIST)
puts "@@ netlist $::env(QSMP_NETLIST) [llength $physical]"
puts "@@ end"
