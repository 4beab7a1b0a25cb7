# Coquimbo-DDC sign-off configuration, top level
include = "signoff/ddc.limits.toml"
design = "design.json"
patience = 4

# The logic checks can be pointed at another database (-D odb=build/flow/synth.odb)
[vars]
odb = "build/flow/results/sky130hd/ddc/base/6_final.odb"

[files]
synth = "build/flow/synth.v"
odb = "$odb"
gds = "build/flow/results/sky130hd/ddc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/ddc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ddc_shift.sdc", "flow/constraints/ddc_shift_data.sdc"]

# Port drivers and loads, and the budgets that the project sets itself
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# In functional mode the chains' ends are held to a short budget, since
# only test equipment drives them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# In shift mode every port is timed against clk_scan at a quarter period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# SRAM views: the kit's Liberty, and run-time copies of the LEFs with antenna
# gate area on every input
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, the edge of their tables, which no cell meets at ss; sign-off holds them to the SDC's 1.5 ns design limit, and the flow to 0.5 ns, the views' own limit on the data and select inputs, which are latched alike"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Clock-domain crossings, by the schemes of the plan's crossing table
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_monitor.activity_gray", "u_config_mirror.config_request", "u_config_mirror.config_valid", "u_ctrl_rx.config_ack",
  "u_ctrl_rx.config_changed", "u_ctrl_rx.pps_seconds_request", "u_ctrl_rx.run_level", "u_ephemeris.bank",
  "u_packet_fifo.committed_gray", "u_packet_fifo.read_gray", "u_sequencer.channel_running",
  "u_sequencer.coefficient_bank_active", "u_timebase_ref.tick_gray", "u_timebase_ref.u_request_sync.q"]
reason = "Gray counts of committed packets, reads, clk_adc activity and reference ticks, handshake levels, the valid level of the clk_adc copy, run levels and bank selects, each into a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_adc_n"]
to = ["u_reset_sync_adc.stage_1", "u_reset_sync_adc.stage_2", "u_reset_sync_adc_port.stage_1", "u_reset_sync_adc_port.stage_2"]
modes = ["func"]
reason = "rst_adc_n is asserted asynchronously and released through the clk_adc reset synchronisers"

[[crossing]]
scheme = "reset"
from = ["rst_pkt_n"]
to = ["u_reset_sync_fifo_adc.stage_1", "u_reset_sync_fifo_adc.stage_2", "u_reset_sync_pkt.stage_1", "u_reset_sync_pkt.stage_2"]
modes = ["func"]
reason = "rst_pkt_n is asserted asynchronously and released in clk_pkt and, for the FIFO's write side, in clk_adc"

[[crossing]]
scheme = "reset"
from = ["rst_ref_n"]
to = ["u_reset_sync_ref.stage_1", "u_reset_sync_ref.stage_2"]
modes = ["func"]
reason = "rst_ref_n is asserted asynchronously and released through the clk_ref reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_clock_monitor.loss_hold"]
modes = ["func"]
reason = "the loss of clk_adc, detected on clk_ref, holds the clk_adc domain in reset and is released through its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_rx.cfg_*", "u_ctrl_rx.g_channel[*].freq_offset", "u_ctrl_rx.g_channel[*].carrier_factor"]
to = ["u_config_mirror.mirror_*"]
reason = "the configuration is held in clk_pkt while the mirror reloads it on the synchronised acknowledge of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_timebase_ref.ref_seconds", "u_timebase_ref.ref_picoseconds", "u_timebase_ref.ref_tick"]
to = ["u_timebase_adc.sampled_seconds", "u_timebase_adc.sampled_picoseconds", "u_timebase_adc.sampled_tick"]
reason = "the reference time and its tick number are held for a clk_ref period, sampled at each step of the synchronised Gray tick count and at the edge after, and used only when the tick number matches the count and the two samples agree"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_rx.pps_seconds"]
to = ["u_timebase_ref.pending_seconds"]
reason = "the seconds for the next PPS are held in clk_pkt and taken on the synchronised request"

[power]
workload = "test=workload"
