# BAD INPUT
# The b side's clock gate at 1 ns, so that mode B reaches every sink later
# than mode A
set gate u_clock_switch.u_gate_b
set_assigned_delay -cell -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK] 1.0
