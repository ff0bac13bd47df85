name,figure,value
cresco_dtc,bench_active_first_new_offset,6
cresco_dtc,bench_active_last_old_offset,2
cresco_dtc,bench_active_reads_in_window,2
cresco_dtc,bench_active_sweep_reads,21
cresco_dtc,bench_changes_with_stopped_b,12
cresco_dtc,bench_cycles,20518
cresco_dtc,bench_exit_settle_cycles,21
cresco_dtc,bench_exits_with_short_period,0
cresco_dtc,bench_lane_throughput,1
cresco_dtc,bench_lane_transfer_cycles,10
cresco_dtc,bench_latency_cycles,9
cresco_dtc,bench_longest_b_stop_ns,96.3
cresco_dtc,bench_loop_a_delay_error,3
cresco_dtc,bench_loop_b_delay_error,3
cresco_dtc,bench_min_output_interval_ns,7.142
cresco_dtc,bench_rate_changes,200
cresco_dtc,bench_restarts_on_a_within_240_ns,12
cresco_dtc,bench_running_entries,12
cresco_dtc,bench_strong_a_bit_27_squares,16
cresco_dtc,bench_strong_b_bit_27_squares,16
cresco_dtc,bench_test_mode_exits,48
cresco_dtc,bench_timeout_cycles,129
cresco_dtc,bench_weak_a_shared_high_halves,12
cresco_dtc,bench_window_end_ns,170801
cresco_dtc,bench_window_start_ns,24260.7
cresco_dtc,cell_area_um2,481228
cresco_dtc,core_area_um2,5.11423e+06
cresco_dtc,die_area_um2,5.15286e+06
cresco_dtc,excepted_endpoints,678
cresco_dtc,exceptions,54
cresco_dtc,hold_slack_ns,0.040294
cresco_dtc,max_delays_ns,7.142
cresco_dtc,period_ns,7.142
cresco_dtc,power_mw,105.843
cresco_dtc,setup_slack_ns,0.246276
cresco_dtc,synth_cells,12156
cresco_dtc,timed_endpoints,38735
cresco_dtc,wire_length_um,2.02159e+06
cresco_dtc_eco,bench_changes_with_stopped_b,12
cresco_dtc_eco,bench_cycles,20518
cresco_dtc_eco,bench_exit_settle_cycles,21
cresco_dtc_eco,bench_exits_with_short_period,0
cresco_dtc_eco,bench_lane_throughput,1
cresco_dtc_eco,bench_lane_transfer_cycles,10
cresco_dtc_eco,bench_latency_cycles,9
cresco_dtc_eco,bench_longest_b_stop_ns,96.3
cresco_dtc_eco,bench_loop_a_delay_error,3
cresco_dtc_eco,bench_loop_b_delay_error,3
cresco_dtc_eco,bench_min_output_interval_ns,7.142
cresco_dtc_eco,bench_rate_changes,200
cresco_dtc_eco,bench_restarts_on_a_within_240_ns,12
cresco_dtc_eco,bench_strong_a_bit_27_squares,16
cresco_dtc_eco,bench_strong_b_bit_27_squares,16
cresco_dtc_eco,bench_test_mode_exits,48
cresco_dtc_eco,bench_timeout_cycles,129
cresco_dtc_eco,bench_weak_a_shared_high_halves,12
cresco_dtc_eco,bench_window_end_ns,170801
cresco_dtc_eco,bench_window_start_ns,24260.7
cresco_dtc_eco,cell_area_um2,478887
cresco_dtc_eco,core_area_um2,5.11423e+06
cresco_dtc_eco,die_area_um2,5.15286e+06
cresco_dtc_eco,excepted_endpoints,678
cresco_dtc_eco,exceptions,54
cresco_dtc_eco,hold_slack_ns,0.042604
cresco_dtc_eco,max_delays_ns,7.142
cresco_dtc_eco,period_ns,7.142
cresco_dtc_eco,power_mw,106.036
cresco_dtc_eco,setup_slack_ns,0.698937
cresco_dtc_eco,synth_cells,12194
cresco_dtc_eco,timed_endpoints,38735
cresco_dtc_eco,wire_length_um,2.00797e+06
cresco_dtc_lags12,bench_active_first_new_offset,4
cresco_dtc_lags12,bench_active_last_old_offset,3
cresco_dtc_lags12,bench_active_reads_in_window,4
cresco_dtc_lags12,bench_active_sweep_reads,21
cresco_dtc_lags12,bench_changes_with_stopped_b,12
cresco_dtc_lags12,bench_cycles,20518
cresco_dtc_lags12,bench_dump_half_reads,39
cresco_dtc_lags12,bench_dump_split_rows,13
cresco_dtc_lags12,bench_exit_settle_cycles,21
cresco_dtc_lags12,bench_exits_with_short_period,0
cresco_dtc_lags12,bench_lane_throughput,1
cresco_dtc_lags12,bench_lane_transfer_cycles,10
cresco_dtc_lags12,bench_latency_cycles,9
cresco_dtc_lags12,bench_longest_b_stop_ns,96.3
cresco_dtc_lags12,bench_loop_a_delay_error,2.2
cresco_dtc_lags12,bench_loop_b_delay_error,2.2
cresco_dtc_lags12,bench_min_output_interval_ns,7.142
cresco_dtc_lags12,bench_rate_changes,200
cresco_dtc_lags12,bench_restarts_on_a_within_240_ns,12
cresco_dtc_lags12,bench_running_entries,12
cresco_dtc_lags12,bench_strong_a_bit_27_squares,16
cresco_dtc_lags12,bench_strong_b_bit_27_squares,16
cresco_dtc_lags12,bench_test_mode_exits,48
cresco_dtc_lags12,bench_timeout_cycles,129
cresco_dtc_lags12,bench_weak_a_shared_high_halves,12
cresco_dtc_lags12,bench_window_end_ns,170801
cresco_dtc_lags12,bench_window_start_ns,24260.7
cresco_dtc_lags12,bench_zero_a_delay_error,0
cresco_dtc_lags12,bench_zero_b_delay_error,0
cresco_dtc_lags12,cell_area_um2,516420
cresco_dtc_lags12,core_area_um2,5.80623e+06
cresco_dtc_lags12,die_area_um2,5.84738e+06
cresco_dtc_lags12,excepted_endpoints,680
cresco_dtc_lags12,exceptions,54
cresco_dtc_lags12,hold_slack_ns,0.073785
cresco_dtc_lags12,max_delays_ns,7.142
cresco_dtc_lags12,period_ns,7.142
cresco_dtc_lags12,power_mw,115.841
cresco_dtc_lags12,setup_slack_ns,0.527562
cresco_dtc_lags12,synth_cells,12639
cresco_dtc_lags12,timed_endpoints,41806
cresco_dtc_lags12,wire_length_um,2.18852e+06
dtc_antenna,bench_active_first_new_offset,6
dtc_antenna,bench_active_last_old_offset,2
dtc_antenna,bench_active_reads_in_window,2
dtc_antenna,bench_active_sweep_reads,21
dtc_antenna,bench_cycles,20518
dtc_antenna,bench_lane_throughput,1
dtc_antenna,bench_lane_transfer_cycles,10
dtc_antenna,bench_latency_cycles,9
dtc_antenna,bench_loop_a_delay_error,3
dtc_antenna,bench_loop_b_delay_error,3
dtc_antenna,bench_min_output_interval_ns,7.142
dtc_antenna,bench_rate_changes,200
dtc_antenna,bench_strong_a_bit_27_squares,16
dtc_antenna,bench_strong_b_bit_27_squares,16
dtc_antenna,bench_timeout_cycles,129
dtc_antenna,bench_weak_a_shared_high_halves,12
dtc_antenna,bench_window_end_ns,170801
dtc_antenna,bench_window_start_ns,24260.7
dtc_antenna,cell_area_um2,326875
dtc_antenna,core_area_um2,910212
dtc_antenna,die_area_um2,925609
dtc_antenna,excepted_endpoints,0
dtc_antenna,exceptions,8
dtc_antenna,hold_slack_ns,0.043485
dtc_antenna,period_ns,7.142
dtc_antenna,power_mw,23.8175
dtc_antenna,setup_slack_ns,0.16606
dtc_antenna,synth_cells,15560
dtc_antenna,timed_endpoints,18390
dtc_antenna,wire_length_um,782079
dtc_antenna_lags12,bench_active_first_new_offset,4
dtc_antenna_lags12,bench_active_last_old_offset,3
dtc_antenna_lags12,bench_active_reads_in_window,4
dtc_antenna_lags12,bench_active_sweep_reads,21
dtc_antenna_lags12,bench_cycles,20518
dtc_antenna_lags12,bench_dump_half_reads,39
dtc_antenna_lags12,bench_dump_split_rows,13
dtc_antenna_lags12,bench_lane_throughput,1
dtc_antenna_lags12,bench_lane_transfer_cycles,10
dtc_antenna_lags12,bench_latency_cycles,9
dtc_antenna_lags12,bench_loop_a_delay_error,2.2
dtc_antenna_lags12,bench_loop_b_delay_error,2.2
dtc_antenna_lags12,bench_min_output_interval_ns,7.142
dtc_antenna_lags12,bench_rate_changes,200
dtc_antenna_lags12,bench_strong_a_bit_27_squares,16
dtc_antenna_lags12,bench_strong_b_bit_27_squares,16
dtc_antenna_lags12,bench_timeout_cycles,129
dtc_antenna_lags12,bench_weak_a_shared_high_halves,12
dtc_antenna_lags12,bench_window_end_ns,170801
dtc_antenna_lags12,bench_window_start_ns,24260.7
dtc_antenna_lags12,bench_zero_a_delay_error,0
dtc_antenna_lags12,bench_zero_b_delay_error,0
dtc_antenna_lags12,cell_area_um2,367146
dtc_antenna_lags12,core_area_um2,1.05833e+06
dtc_antenna_lags12,die_area_um2,1.07488e+06
dtc_antenna_lags12,excepted_endpoints,0
dtc_antenna_lags12,exceptions,8
dtc_antenna_lags12,hold_slack_ns,0.024042
dtc_antenna_lags12,period_ns,7.142
dtc_antenna_lags12,power_mw,26.3183
dtc_antenna_lags12,setup_slack_ns,0.291081
dtc_antenna_lags12,synth_cells,17447
dtc_antenna_lags12,timed_endpoints,20772
dtc_antenna_lags12,wire_length_um,900912
