# BAD INPUT
# The switch's output gate at 3 ns from either input, so that every lane-clock
# sink comes later by the same time in both modes
set gate u_clock_switch.u_clock_or
foreach input [get_pins -of_objects [get_cells $gate] -filter "direction == input"] {
  set_assigned_delay -cell -from $input -to [get_pins $gate/Y] 3.0
}
