read_db $::env(FLOW_ODB)

# TIMING NETLIST
# The hand-off netlist leaves out every cell without logic, the antenna
# diodes too, whose pins the extracted wires still name. Timing reads this
# copy, which keeps the diodes and drops only fill and decap cells.
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
      lappend removed [$master getName]
    }
  }
}
write_verilog -remove_cells $removed $::env(FLOW_NETLIST)
