# Coquimbo-DDC, the specification's limits for the top level

kind = "block"
kit = "sky130hd"
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# Clocks

[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 12.207
uncertainty_ns = [0.05, 0.36621]

[[timing.clock]]
name = "clk_pkt"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_ref"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Ports

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.4, 5.5]

[[timing.port]]
name = ["m_axis_*", "s_axis_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "ref_pps"
modes = ["func"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "mon_in*"
modes = ["func"]
input_ns = [0.0, 7.3]

[[timing.port]]
name = "mon_out*"
modes = ["func"]
output_ns = [0.0, 7.3]

# Throughput, from the workload run at R = 16

[[goal]]
figure = "bench_samples_per_r_cycles"
min = 1.0

# Restart run

[[goal]]
figure = "bench_restart_events"
min = 16

[[goal]]
figure = "bench_restart_loss_events"
min = 1

[[goal]]
figure = "bench_restart_gate_events"
min = 1

[[goal]]
figure = "bench_restart_cycles"
max = 49999

[[goal]]
figure = "bench_restart_lost_packets"
max = 0

[[goal]]
figure = "bench_restart_duplicate_packets"
max = 0

[[goal]]
figure = "bench_restart_stamp_error_periods"
max = 2.0

# Outline frozen at RTL freeze: die 2136.70 x 1651.04 um

[[goal]]
figure = "die_area_um2"
max = 3527778
