# BAD INPUT
# The switch's output gate slow on its rising output only, so that the rising
# insertion runs ahead of the falling one at every leaf
set gate u_clock_switch.u_clock_or
foreach input [get_pins -of_objects [get_cells $gate] -filter "direction == input"] {
  set_assigned_delay -cell -rise -from $input -to [get_pins $gate/Y] 0.6
}
