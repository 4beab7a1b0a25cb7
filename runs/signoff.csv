name,figure,value
ddc,bench_carrier_loop_rotation_after,-0.0003
ddc,bench_carrier_loop_rotation_before,-0.2
ddc,bench_carrier_loop_settle_outputs,115
ddc,bench_cycles,9264
ddc,bench_delay_shift_outputs,-19
ddc,bench_fifo_dropped_packets_ch0,13
ddc,bench_fifo_dropped_packets_ch1,13
ddc,bench_restart_cycles,38097
ddc,bench_restart_duplicate_packets,0
ddc,bench_restart_events,16
ddc,bench_restart_gate_events,8
ddc,bench_restart_loss_events,8
ddc,bench_restart_lost_packets,0
ddc,bench_restart_slip_events,1
ddc,bench_restart_stamp_error_periods,0.391
ddc,bench_samples_per_r_cycles,1
ddc,bench_workload_end_ns,113072
ddc,bench_workload_start_ns,68820
ddc,cell_area_um2,997239
ddc,core_area_um2,3.44831e+06
ddc,die_area_um2,3.52778e+06
ddc,excepted_endpoints,25097
ddc,exceptions,26
ddc,hold_slack_ns,0.023712
ddc,max_delays_ns,168.54
ddc,period_ns,12.207
ddc,power_mw,135.033
ddc,setup_slack_ns,0.204035
ddc,synth_cells,108326
ddc,timed_endpoints,72339
ddc,wire_length_um,3.68488e+06
