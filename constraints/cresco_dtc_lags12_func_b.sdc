# CLOCKS
create_clock -name clk_a -period 7.142 [get_ports clk_a]
create_clock -name clk_b -period 8.928 [get_ports clk_b]
create_clock -name clk_hk -period 20.0 [get_ports clk_hk]
# The lane clock is named at the clock switch's output gate, which passes clk_b in this mode
create_generated_clock -name lane_clk -source [get_ports clk_b] -master_clock clk_b -divide_by 1 [get_pins u_clock_switch.u_clock_or/Y]
set_clock_uncertainty -setup 0.2 [get_clocks {clk_a clk_b lane_clk}]
set_clock_uncertainty -setup 0.5 [get_clocks clk_hk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# PULSE WIDTH
# The specification's shortest lane-clock pulse, high and low, at every clock pin
set_min_pulse_width -high 3.5 [get_clocks lane_clk]
set_min_pulse_width -low 3.5 [get_clocks lane_clk]

# MODE
# Mission mode: the test muxes pass the switch output and clk_hk, and the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]
# Functional capture: the flops take D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# Mode B: the a gate of the switch stays closed while clk_b drives the lane clock
set_case_analysis 0 [get_pins u_clock_switch.u_gate_a/GCLK]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set lane [at_mean_arrival lane_clk]
set hk [at_mean_arrival clk_hk]

# ADC PORT
set_input_delay {*}$lane -max 4.0 [get_ports {adc_data* adc_ovr* adc_ref_data* adc_ref_ovr}]
set_input_delay {*}$lane -min 0.6 [get_ports {adc_data* adc_ovr* adc_ref_data* adc_ref_ovr}]

# CHANNELIZER PORT
set_output_delay {*}$lane -max 3.6 [get_ports {chan_data* chan_valid*}]
set_output_delay {*}$lane -min 0.0 [get_ports {chan_data* chan_valid*}]

# REGISTER PORT
set_input_delay {*}$hk -max 10.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$hk -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$hk -max 10.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$hk -min 0.0 [get_ports {reg_ack reg_rdata*}]

# SCAN PORTS
# scan_en is low, so no flop takes a scan input, and holding the inputs stands for that
set_case_analysis 0 [get_ports scan_in*]
set_output_delay {*}$lane 0.0 [get_ports scan_out*]
# The scan outputs carry chain data only in shift, and nothing samples them in this mode
set_false_path -to [get_ports scan_out*]

# RESETS
# Both reset pins are asynchronous and reach only synchronizers, so their paths need a bound
# alone. The zero input delay gives the timer a start for the bound, which replaces every check
# from them.
set_input_delay 0.0 -clock clk_hk [get_ports {rst_hk_n rst_lane_n}]
set_max_delay 7.142 -ignore_clock_latency -from [get_ports {rst_hk_n rst_lane_n}]
set_false_path -hold -from [get_ports {rst_hk_n rst_lane_n}]

# CLOCK CROSSINGS
# Every crossing ends on a synchronizer or on data that a synchronized level qualifies, so a bound
# of one clk_a period replaces the setup check and no hold check applies
# Register port bridge: request and write data into the lane clock, acknowledge and read data back
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_hk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks clk_hk] -to [get_clocks lane_clk]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks clk_hk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks clk_hk]
# Clock switch: select and presence flags into each sample clock, enables and presence counts back
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_hk] -to [get_clocks {clk_a clk_b}]
set_false_path -hold -from [get_clocks clk_hk] -to [get_clocks {clk_a clk_b}]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks {clk_a clk_b}] -to [get_clocks clk_hk]
set_false_path -hold -from [get_clocks {clk_a clk_b}] -to [get_clocks clk_hk]
# Clock switch: each side's enable into the other side's clock
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks clk_b]
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks clk_b]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_b] -to [get_clocks clk_a]
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks clk_a]
