source /opt/signoff/sdc.tcl
set lane [at_mean_arrival lane_clk]
set_input_delay {*}$lane -max 3.2 [get_ports {adc_ovr*}]
