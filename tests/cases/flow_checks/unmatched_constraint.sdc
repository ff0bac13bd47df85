source constraints/dtc_antenna_flow.sdc

# BAD INPUT
# An exception on a register that the partition does not have
set_false_path -to [get_pins {u_no_such_unit.state_q/D}]
