source constraints/dtc_antenna_flow.sdc

# BAD INPUT
# The channelizer outputs lose their output delay
unset_output_delay {*}$lane [get_ports chan_data*]
