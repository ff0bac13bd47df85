# CLOCKS
set period 7.142
create_clock -name lane_clk -period $period [get_ports lane_clk]
set_clock_uncertainty -setup 0.2 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk]

# PULSE WIDTH
# The specification's shortest lane-clock pulse, high and low, at every clock pin
set_min_pulse_width -high 3.5 [get_clocks lane_clk]
set_min_pulse_width -low 3.5 [get_clocks lane_clk]

# MODE
# Functional capture holds the scan enable low, so the flops take D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# The top registers every port at its far end, so each side of the boundary keeps half the period
source /opt/signoff/sdc.tcl
set lane [at_mean_arrival lane_clk]
set half_period [expr {0.5 * $period}]

# RESETS
# Asserted asynchronously and released by a lane_clk register at the top, so the release is timed here
set_input_delay {*}$lane -max $half_period [get_ports {rst_lane_n rst_host_n}]
set_input_delay {*}$lane -min 0.0 [get_ports {rst_lane_n rst_host_n}]

# ADC LANES AND REFERENCE
set_input_delay {*}$lane -max $half_period [get_ports {part_id* adc_data* adc_ovr* ref_i* ref_q* ref_frame}]
set_input_delay {*}$lane -min 0.0 [get_ports {part_id* adc_data* adc_ovr* ref_i* ref_q* ref_frame}]

# CHANNELIZER LANES
set_output_delay {*}$lane -max $half_period [get_ports {chan_data* chan_valid*}]
set_output_delay {*}$lane -min 0.0 [get_ports {chan_data* chan_valid*}]

# DUMP AND LOAD BUSES
set_output_delay {*}$lane -max $half_period [get_ports {dump_data* dump_valid}]
set_output_delay {*}$lane -min 0.0 [get_ports {dump_data* dump_valid}]
set_input_delay {*}$lane -max $half_period [get_ports {load_data* load_strobe load_addr*}]
set_input_delay {*}$lane -min 0.0 [get_ports {load_data* load_strobe load_addr*}]

# REGISTER BUS
set_input_delay {*}$lane -max $half_period [get_ports {rbus_req rbus_write rbus_addr* rbus_wdata* rbus_in_ack rbus_in_data*}]
set_input_delay {*}$lane -min 0.0 [get_ports {rbus_req rbus_write rbus_addr* rbus_wdata* rbus_in_ack rbus_in_data*}]
set_output_delay {*}$lane -max $half_period [get_ports {rbus_out_ack rbus_out_data*}]
set_output_delay {*}$lane -min 0.0 [get_ports {rbus_out_ack rbus_out_data*}]

# SCAN CHAINS
# Timed like the other ports, although with scan_en low nothing samples them
set_input_delay {*}$lane -max $half_period [get_ports scan_in*]
set_input_delay {*}$lane -min 0.0 [get_ports scan_in*]
set_output_delay {*}$lane -max $half_period [get_ports scan_out*]
set_output_delay {*}$lane -min 0.0 [get_ports scan_out*]
