# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
# The lane clock is named at the lane clock mux, which passes scan_clk in shift
create_generated_clock -name lane_clk -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins u_lane_clock_mux.u_drive/X]
# The sample clocks stay defined for the clock switch, whose registers run on them through shift
create_clock -name clk_a -period 7.142 [get_ports clk_a]
create_clock -name clk_b -period 8.928 [get_ports clk_b]
set_clock_uncertainty -setup 1.0 [get_clocks {scan_clk lane_clk}]
set_clock_uncertainty -setup 0.2 [get_clocks {clk_a clk_b}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Test mode selects scan_clk into the lane and housekeeping trees and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# Shift: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Test mode holds both of the switch's gates closed. Case analysis on the b gate keeps clk_b out
# of the switch's output, which the lane test mux leaves out in this mode anyway.
set_case_analysis 0 [get_pins u_clock_switch.u_gate_b/GCLK]
# The reset pins stay inactive through shift, because test mode passes them straight to the registers
set_case_analysis 1 [get_ports {rst_hk_n rst_lane_n}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set lane [at_mean_arrival lane_clk]
set hk [at_mean_arrival scan_clk]

# SCAN PORTS
# Every chain but those of the top's housekeeping registers runs on the lane tree
set_input_delay {*}$lane -max 16.0 [get_ports scan_in*]
set_input_delay {*}$lane -min 0.0 [get_ports scan_in*]
set_output_delay {*}$lane -max 16.0 [get_ports scan_out*]
set_output_delay {*}$lane -min 0.0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The tester drives and strobes them in the shift cycle, with the scan ports' budget
set_input_delay {*}$lane -max 16.0 [get_ports {adc_data* adc_ovr* adc_ref_data* adc_ref_ovr}]
set_input_delay {*}$lane -min 0.0 [get_ports {adc_data* adc_ovr* adc_ref_data* adc_ref_ovr}]
set_output_delay {*}$lane -max 16.0 [get_ports {chan_data* chan_valid*}]
set_output_delay {*}$lane -min 0.0 [get_ports {chan_data* chan_valid*}]
set_input_delay {*}$hk -max 16.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$hk -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$hk -max 16.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$hk -min 0.0 [get_ports {reg_ack reg_rdata*}]

# CLOCK CROSSINGS
# The switch's housekeeping side runs on scan_clk here. Its crossings end on synchronizers, as in
# the functional modes, and keep the same bound of one clk_a period with no hold check
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {clk_a clk_b}]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_a clk_b}]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks {clk_a clk_b}] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks {clk_a clk_b}] -to [get_clocks scan_clk]
# Clock switch: each side's enable into the other side's clock
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks clk_b]
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks clk_b]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_b] -to [get_clocks clk_a]
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks clk_a]
