# CLOCKS
create_clock -name clk_a -period 7.142 [get_ports clk_a]
create_clock -name clk_b -period 8.928 [get_ports clk_b]
create_clock -name clk_hk -period 20.0 [get_ports clk_hk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
# The lane clock is named at the clock switch's output gate, which passes clk_a in mode A
create_generated_clock -name lane_clk -source [get_ports clk_a] -master_clock clk_a -divide_by 1 [get_pins u_clock_switch.u_clock_or/Y]
set_clock_uncertainty -setup 0.2 [get_clocks {clk_a clk_b lane_clk}]
set_clock_uncertainty -setup 0.5 [get_clocks clk_hk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]
# The flow repairs hold with a margin of 0.05 ns, and the RAMs' inputs need 0.1 ns
set_clock_uncertainty -hold 0.1 [get_pins {*u_macro/?_CLK}]

# MODE
# Mode A, with test_mode and scan_en left free, so that the shift paths get hold repair and scan_en a tree.
# The b gate of the switch stays closed while clk_a drives the lane clock.
set_case_analysis 0 [get_pins u_clock_switch.u_gate_b/GCLK]
# The test muxes put scan_clk on the lane and housekeeping trees only when they deselect lane_clk and clk_hk
set_clock_groups -physically_exclusive -group scan_clk -group {lane_clk clk_hk}
# scan_clk rests low whenever test_mode changes, so the NAND gate that passes scan_clk in each test
# mux needs no clock gating check against it
set_disable_inferred_clock_gating [get_cells {u_lane_clock_mux.u_pass1 u_hk_clock_mux.u_pass1}]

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
set scan [at_mean_arrival scan_clk]

# ADC PORT
set_input_delay {*}$lane -max 3.2 [get_ports {adc_data* adc_ovr* adc_ref_data* adc_ref_ovr}]
set_input_delay {*}$lane -min 0.6 [get_ports {adc_data* adc_ovr* adc_ref_data* adc_ref_ovr}]
# In shift the tester drives the ADC pins in the scan cycle with no hold margin
# of its own, so the flow repairs hold against that too
set_input_delay {*}$scan -min 0.0 -add_delay [get_ports {adc_data* adc_ovr* adc_ref_data* adc_ref_ovr}]

# CHANNELIZER PORT
set_output_delay {*}$lane -max 2.9 [get_ports {chan_data* chan_valid*}]
set_output_delay {*}$lane -min 0.0 [get_ports {chan_data* chan_valid*}]

# REGISTER PORT
set_input_delay {*}$hk -max 10.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$hk -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$hk -max 10.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$hk -min 0.0 [get_ports {reg_ack reg_rdata*}]

# TEST PORTS
set_input_delay {*}$scan -max 16.0 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$scan -min 0.0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$scan -max 16.0 [get_ports scan_out*]
set_output_delay {*}$scan -min 0.0 [get_ports scan_out*]

# RESETS
# Both reset pins are asynchronous and reach only synchronizers, or the registers through the
# test mode bypass, so their paths need a bound alone. The zero input delay gives the timer a
# start for the bound, which replaces every check from them.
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
# Clock switch: select and presence flags into each sample clock, enables and presence counts back,
# from clk_hk in the functional modes and from scan_clk in shift
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks {clk_hk scan_clk}] -to [get_clocks {clk_a clk_b}]
set_false_path -hold -from [get_clocks {clk_hk scan_clk}] -to [get_clocks {clk_a clk_b}]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks {clk_a clk_b}] -to [get_clocks {clk_hk scan_clk}]
set_false_path -hold -from [get_clocks {clk_a clk_b}] -to [get_clocks {clk_hk scan_clk}]
# Clock switch: each side's enable into the other side's clock
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks clk_b]
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks clk_b]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_b] -to [get_clocks clk_a]
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks clk_a]
