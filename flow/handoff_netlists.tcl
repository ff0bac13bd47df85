read_db $::env(FLOW_ODB)

# NETLISTS
# The simulation netlist leaves out the cells without logic or devices that
# matter to it: fill, decap and tap cells. It keeps the antenna diodes, whose
# pins the extracted wires name, so that a timer reads the SPEF onto it
# without loose nodes. The supply-connected netlist keeps every cell, as the
# layout holds it, for layout versus schematic.
set spacers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend spacers [$master getName]
    }
  }
}
write_verilog -remove_cells $spacers $::env(FLOW_SIMULATION)
write_verilog -include_pwr_gnd $::env(FLOW_SUPPLIES)

# CELL COUNTS
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [[$inst getMaster] getType]
}
puts "handoff_netlists: [lsort -unique $spacers] left out of the simulation netlist"
dict for {type count} $counts {
  puts "handoff_netlists: $count instances of type $type"
}
