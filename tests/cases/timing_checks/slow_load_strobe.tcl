# BAD INPUT
# The first cell behind u_ant1's load_strobe pin at 9 ns, so that the load
# bus misses setup across the partition's port. The antenna diode on the
# pin has no output and is passed over.
foreach cell [get_fanout -from [get_pins u_ant1/load_strobe] -levels 1 -only_cells] {
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $outputs] > 0} {
    set_assigned_delay -cell -from [get_pins -of_objects $cell -filter "direction == input"] -to $outputs 9.0
  }
}
