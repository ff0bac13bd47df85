# CLOCKS
# The top drives lane_clk from scan_clk in shift
set period 40.0
create_clock -name scan_clk -period $period [get_ports lane_clk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Shift holds the scan enable high, so every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# The resets stay inactive through shift, because the top then passes its reset pins straight to the partition
set_case_analysis 1 [get_ports {rst_lane_n rst_host_n}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Half the scan period each way, as in the functional modes
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set half_period [expr {0.5 * $period}]

# SCAN CHAINS
set_input_delay {*}$scan -max $half_period [get_ports scan_in*]
set_input_delay {*}$scan -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan -max $half_period [get_ports scan_out*]
set_output_delay {*}$scan -min 0.0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The tester holds them, and the top drives them from its own scan flops
set_input_delay {*}$scan -max $half_period [get_ports {part_id* adc_data* adc_ovr* ref_i* ref_q* ref_frame load_data* load_strobe load_addr*}]
set_input_delay {*}$scan -min 0.0 [get_ports {part_id* adc_data* adc_ovr* ref_i* ref_q* ref_frame load_data* load_strobe load_addr*}]
set_input_delay {*}$scan -max $half_period [get_ports {rbus_req rbus_write rbus_addr* rbus_wdata* rbus_in_ack rbus_in_data*}]
set_input_delay {*}$scan -min 0.0 [get_ports {rbus_req rbus_write rbus_addr* rbus_wdata* rbus_in_ack rbus_in_data*}]
set_output_delay {*}$scan -max $half_period [get_ports {chan_data* chan_valid* dump_data* dump_valid rbus_out_ack rbus_out_data*}]
set_output_delay {*}$scan -min 0.0 [get_ports {chan_data* chan_valid* dump_data* dump_valid rbus_out_ack rbus_out_data*}]
