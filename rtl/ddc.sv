// Coquimbo-DDC top: two-channel Doppler-precompensating receive down-converter
module ddc
  import ddc_pkg::*;
(
  // West: ADC samples, clock and reset
  input  logic                             clk_adc,
  input  logic                             rst_adc_n,
  input  logic [SAMPLE_WIDTH*NUM_CHANNELS-1:0] adc_i,
  input  logic [SAMPLE_WIDTH*NUM_CHANNELS-1:0] adc_q,

  // East: packet clock and reset
  input  logic                             clk_pkt,
  input  logic                             rst_pkt_n,

  // East: outbound packet stream
  output logic [31:0]                      m_axis_tdata,
  output logic                             m_axis_tvalid,
  output logic                             m_axis_tlast,
  input  logic                             m_axis_tready,

  // East: inbound control stream
  input  logic [31:0]                      s_axis_tdata,
  input  logic                             s_axis_tvalid,
  input  logic                             s_axis_tlast,
  output logic                             s_axis_tready,

  // East: station reference
  input  logic                             clk_ref,
  input  logic                             rst_ref_n,
  input  logic                             ref_pps,

  // North and south: spectrum monitor bus
  input  logic [143:0]                     mon_in,
  output logic [143:0]                     mon_out,

  // South: test
  input  logic                             clk_scan,
  input  logic                             test_mode,
  input  logic                             scan_en,
  input  logic [7:0]                       scan_in,
  output logic [7:0]                       scan_out
);

  localparam int NC = NUM_CHANNELS;

  // Domain root clocks
  logic clk_adc_root;
  logic clk_pkt_root;
  logic clk_ref_root;

  ddc_clock_mux u_clock_mux_adc (
    .clk_func (clk_adc),
    .clk_scan (clk_scan),
    .test_mode(test_mode),
    .clk_out  (clk_adc_root)
  );

  ddc_clock_mux u_clock_mux_pkt (
    .clk_func (clk_pkt),
    .clk_scan (clk_scan),
    .test_mode(test_mode),
    .clk_out  (clk_pkt_root)
  );

  ddc_clock_mux u_clock_mux_ref (
    .clk_func (clk_ref),
    .clk_scan (clk_scan),
    .test_mode(test_mode),
    .clk_out  (clk_ref_root)
  );

  // Resets
  logic loss_hold;
  logic adc_reset_request_n;
  logic rst_adc_sync_n;
  logic rst_adc_port_sync_n;
  logic rst_pkt_sync_n;
  logic rst_fifo_adc_n;
  logic rst_ref_sync_n;

  // The loss hold is ignored in test mode so that shifted data never resets a domain
  assign adc_reset_request_n = rst_adc_n & (test_mode | ~loss_hold);

  ddc_reset_sync u_reset_sync_adc (
    .clk      (clk_adc_root),
    .rst_in_n (adc_reset_request_n),
    .test_mode(test_mode),
    .rst_out_n(rst_adc_sync_n)
  );

  ddc_reset_sync u_reset_sync_adc_port (
    .clk      (clk_adc_root),
    .rst_in_n (rst_adc_n),
    .test_mode(test_mode),
    .rst_out_n(rst_adc_port_sync_n)
  );

  ddc_reset_sync u_reset_sync_pkt (
    .clk      (clk_pkt_root),
    .rst_in_n (rst_pkt_n),
    .test_mode(test_mode),
    .rst_out_n(rst_pkt_sync_n)
  );

  ddc_reset_sync u_reset_sync_fifo_adc (
    .clk      (clk_adc_root),
    .rst_in_n (rst_pkt_n),
    .test_mode(test_mode),
    .rst_out_n(rst_fifo_adc_n)
  );

  ddc_reset_sync u_reset_sync_ref (
    .clk      (clk_ref_root),
    .rst_in_n (rst_ref_n),
    .test_mode(test_mode),
    .rst_out_n(rst_ref_sync_n)
  );

  // ADC port registers
  logic [SAMPLE_WIDTH*NC-1:0] adc_sample_i;
  logic [SAMPLE_WIDTH*NC-1:0] adc_sample_q;

  always_ff @(posedge clk_adc_root) begin
    adc_sample_i <= adc_i;
    adc_sample_q <= adc_q;
  end

  // Control stream and master configuration
  logic [3:0]         cfg_decim_log2;
  logic [7:0]         cfg_fir_taps;
  logic               cfg_coefficient_bank;
  logic               cfg_segment_bank;
  logic [4:0]         cfg_segment_length_log2;
  logic [4:0]         cfg_segment_count;
  logic [31:0]        cfg_stream_id_base;
  logic [15:0]        cfg_context_interval;
  logic [15:0]        cfg_loop_control;
  logic [31:0]        cfg_ephemeris_epoch;
  logic [48*NC-1:0]   cfg_freq_offset;
  logic [32*NC-1:0]   cfg_carrier_factor;
  logic               config_changed;
  logic               config_request;
  logic               config_ack;
  logic               config_valid;
  logic [NC-1:0]      run_level;
  logic [NC-1:0]      run_ack;
  logic               coefficient_bank_active;
  logic               segment_bank_active;
  logic [7:0]         table_write_address;
  logic [31:0]        table_write_data;
  logic [NC-1:0]      sine_write_enable;
  logic               coefficient_write_enable;
  logic               segment_write_enable;
  logic [31:0]        pps_seconds;
  logic               pps_seconds_request;
  logic               pps_seconds_ack;

  ddc_ctrl_rx u_ctrl_rx (
    .clk                     (clk_pkt_root),
    .rst_n                   (rst_pkt_sync_n),
    .s_axis_tdata            (s_axis_tdata),
    .s_axis_tvalid           (s_axis_tvalid),
    .s_axis_tlast            (s_axis_tlast),
    .s_axis_tready           (s_axis_tready),
    .cfg_decim_log2          (cfg_decim_log2),
    .cfg_fir_taps            (cfg_fir_taps),
    .cfg_coefficient_bank    (cfg_coefficient_bank),
    .cfg_segment_bank        (cfg_segment_bank),
    .cfg_segment_length_log2 (cfg_segment_length_log2),
    .cfg_segment_count       (cfg_segment_count),
    .cfg_stream_id_base      (cfg_stream_id_base),
    .cfg_context_interval    (cfg_context_interval),
    .cfg_loop_control        (cfg_loop_control),
    .cfg_ephemeris_epoch     (cfg_ephemeris_epoch),
    .cfg_freq_offset         (cfg_freq_offset),
    .cfg_carrier_factor      (cfg_carrier_factor),
    .config_changed          (config_changed),
    .config_request          (config_request),
    .config_ack              (config_ack),
    .run_level               (run_level),
    .run_ack                 (run_ack),
    .config_valid            (config_valid),
    .coefficient_bank_active (coefficient_bank_active),
    .segment_bank_active     (segment_bank_active),
    .table_write_address     (table_write_address),
    .table_write_data        (table_write_data),
    .sine_write_enable       (sine_write_enable),
    .coefficient_write_enable(coefficient_write_enable),
    .segment_write_enable    (segment_write_enable),
    .pps_seconds             (pps_seconds),
    .pps_seconds_request     (pps_seconds_request),
    .pps_seconds_ack         (pps_seconds_ack)
  );

  // Configuration copy on clk_adc
  logic [3:0]         mirror_decim_log2;
  logic [7:0]         mirror_fir_taps;
  logic               mirror_coefficient_bank;
  logic               mirror_segment_bank;
  logic [4:0]         mirror_segment_length_log2;
  logic [4:0]         mirror_segment_count;
  logic [31:0]        mirror_stream_id_base;
  logic [15:0]        mirror_context_interval;
  logic [15:0]        mirror_loop_control;
  logic [31:0]        mirror_ephemeris_epoch;
  logic [48*NC-1:0]   mirror_freq_offset;
  logic [32*NC-1:0]   mirror_carrier_factor;
  logic               config_updated;

  ddc_config_mirror u_config_mirror (
    .clk                       (clk_adc_root),
    .rst_n                     (rst_adc_sync_n),
    .cfg_decim_log2            (cfg_decim_log2),
    .cfg_fir_taps              (cfg_fir_taps),
    .cfg_coefficient_bank      (cfg_coefficient_bank),
    .cfg_segment_bank          (cfg_segment_bank),
    .cfg_segment_length_log2   (cfg_segment_length_log2),
    .cfg_segment_count         (cfg_segment_count),
    .cfg_stream_id_base        (cfg_stream_id_base),
    .cfg_context_interval      (cfg_context_interval),
    .cfg_loop_control          (cfg_loop_control),
    .cfg_ephemeris_epoch       (cfg_ephemeris_epoch),
    .cfg_freq_offset           (cfg_freq_offset),
    .cfg_carrier_factor        (cfg_carrier_factor),
    .config_changed            (config_changed),
    .config_ack                (config_ack),
    .config_request            (config_request),
    .mirror_decim_log2         (mirror_decim_log2),
    .mirror_fir_taps           (mirror_fir_taps),
    .mirror_coefficient_bank   (mirror_coefficient_bank),
    .mirror_segment_bank       (mirror_segment_bank),
    .mirror_segment_length_log2(mirror_segment_length_log2),
    .mirror_segment_count      (mirror_segment_count),
    .mirror_stream_id_base     (mirror_stream_id_base),
    .mirror_context_interval   (mirror_context_interval),
    .mirror_loop_control       (mirror_loop_control),
    .mirror_ephemeris_epoch    (mirror_ephemeris_epoch),
    .mirror_freq_offset        (mirror_freq_offset),
    .mirror_carrier_factor     (mirror_carrier_factor),
    .config_valid              (config_valid),
    .config_updated            (config_updated)
  );

  // Reference time and sample time
  logic [31:0] ref_seconds;
  logic [39:0] ref_picoseconds;
  logic [2:0]  ref_tick;
  logic [2:0]  tick_gray;
  logic [31:0] sample_seconds;
  logic [44:0] sample_picoseconds;
  logic        time_valid;
  logic        slip_pending;
  logic        slip;

  ddc_timebase_ref u_timebase_ref (
    .clk                (clk_ref_root),
    .rst_n              (rst_ref_sync_n),
    .ref_pps            (ref_pps),
    .pps_seconds        (pps_seconds),
    .pps_seconds_request(pps_seconds_request),
    .pps_seconds_ack    (pps_seconds_ack),
    .ref_seconds        (ref_seconds),
    .ref_picoseconds    (ref_picoseconds),
    .ref_tick           (ref_tick),
    .tick_gray          (tick_gray)
  );

  ddc_timebase_adc u_timebase_adc (
    .clk               (clk_adc_root),
    .rst_n             (rst_adc_sync_n),
    .ref_seconds       (ref_seconds),
    .ref_picoseconds   (ref_picoseconds),
    .ref_tick          (ref_tick),
    .tick_gray         (tick_gray),
    .sample_seconds    (sample_seconds),
    .sample_picoseconds(sample_picoseconds),
    .time_valid        (time_valid),
    .slip_pending      (slip_pending),
    .slip              (slip)
  );

  ddc_clock_monitor u_clock_monitor (
    .clk_adc       (clk_adc_root),
    .rst_adc_port_n(rst_adc_port_sync_n),
    .clk_ref       (clk_ref_root),
    .rst_ref_n     (rst_ref_sync_n),
    .loss_hold     (loss_hold)
  );

  // Ephemeris and its segment memory
  logic               evaluate;
  logic               evaluation_done;
  logic [63:0]        eval_delay;
  logic [63:0]        eval_delay_fs;
  logic [48*NC-1:0]   eval_frequency;
  logic [48*NC-1:0]   eval_rate;
  logic [64*NC-1:0]   eval_frequency_hz;
  logic               segment_read_enable;
  logic [7:0]         segment_read_address;
  logic [31:0]        segment_read_data;

  ddc_sram_256x32 u_segment_sram (
    .clk0         (clk_pkt_root),
    .write_enable (segment_write_enable),
    .write_mask   (4'hf),
    .write_address(table_write_address),
    .write_data   (table_write_data),
    .clk1         (clk_adc_root),
    .read_enable  (segment_read_enable),
    .read_address (segment_read_address),
    .read_data    (segment_read_data)
  );

  ddc_ephemeris u_ephemeris (
    .clk                       (clk_adc_root),
    .rst_n                     (rst_adc_sync_n),
    .evaluate                  (evaluate),
    .sample_seconds            (sample_seconds),
    .sample_picoseconds        (sample_picoseconds),
    .mirror_ephemeris_epoch    (mirror_ephemeris_epoch),
    .mirror_segment_length_log2(mirror_segment_length_log2),
    .mirror_segment_count      (mirror_segment_count),
    .mirror_segment_bank       (mirror_segment_bank),
    .mirror_freq_offset        (mirror_freq_offset),
    .mirror_carrier_factor     (mirror_carrier_factor),
    .segment_read_enable       (segment_read_enable),
    .segment_read_address      (segment_read_address),
    .segment_read_data         (segment_read_data),
    .evaluation_done           (evaluation_done),
    .eval_delay                (eval_delay),
    .eval_delay_fs             (eval_delay_fs),
    .eval_frequency            (eval_frequency),
    .eval_rate                 (eval_rate),
    .eval_frequency_hz         (eval_frequency_hz),
    .segment_bank_active       (segment_bank_active)
  );

  // Sequencer and shared coefficient memory
  logic [9:0]    cycle_count;
  logic [7:0]    phase;
  logic          load;
  logic [NC-1:0] channel_restart;
  logic [8*NC-1:0] run_fir_taps;
  logic [NC-1:0] gate_enable;
  logic [NC-1:0] channel_running;
  logic [NC-1:0] channel_stopping;
  logic [NC-1:0] channel_restart_request;
  logic          restart_slip;
  logic          output_instant;
  logic [TAG_WIDTH-1:0] instant_tag;
  logic [NC-1:0] packet_busy;
  logic          coefficient_read_enable;
  logic [7:0]    coefficient_read_address;
  logic [31:0]   coefficient_read_data;

  ddc_sequencer u_sequencer (
    .clk                     (clk_adc_root),
    .rst_n                   (rst_adc_sync_n),
    .config_valid            (config_valid),
    .config_updated          (config_updated),
    .mirror_decim_log2       (mirror_decim_log2),
    .mirror_fir_taps         (mirror_fir_taps),
    .mirror_coefficient_bank (mirror_coefficient_bank),
    .time_valid              (time_valid),
    .slip                    (slip),
    .evaluation_done         (evaluation_done),
    .run_level               (run_level),
    .packet_busy             (packet_busy),
    .restart_request         (channel_restart_request),
    .cycle_count             (cycle_count),
    .phase                   (phase),
    .load                    (load),
    .evaluate                (evaluate),
    .channel_restart         (channel_restart),
    .run_fir_taps            (run_fir_taps),
    .gate_enable             (gate_enable),
    .channel_running         (channel_running),
    .channel_stopping        (channel_stopping),
    .run_ack                 (run_ack),
    .coefficient_bank_active (coefficient_bank_active),
    .restart_slip            (restart_slip),
    .output_instant          (output_instant),
    .instant_tag             (instant_tag),
    .coefficient_read_enable (coefficient_read_enable),
    .coefficient_read_address(coefficient_read_address)
  );

  ddc_sram_256x32 u_coefficient_sram (
    .clk0         (clk_pkt_root),
    .write_enable (coefficient_write_enable),
    .write_mask   (4'hf),
    .write_address(table_write_address),
    .write_data   (table_write_data),
    .clk1         (clk_adc_root),
    .read_enable  (coefficient_read_enable),
    .read_address (coefficient_read_address),
    .read_data    (coefficient_read_data)
  );

  // Channels behind their root clock gates
  logic [NC-1:0]    clk_channel;
  logic [NC-1:0]    sample_valid;
  logic [16*NC-1:0] sample_i;
  logic [16*NC-1:0] sample_q;
  logic [TAG_WIDTH*NC-1:0] sample_tag;
  logic [NC-1:0]    sample_deliver;
  logic [NC-1:0]    sample_repeat;
  logic [NC-1:0]    event_drop;
  logic [NC-1:0]    event_repeat;
  logic [47:0]      frequency_trim;
  logic [47:0]      phase_trim;
  logic             gate_test_enable;

  assign gate_test_enable = scan_en | test_mode;

  for (genvar c = 0; c < NC; c++) begin : g_channel
    logic [47:0] channel_frequency_trim;
    logic [47:0] channel_phase_trim;

    // Only the beacon channel is trimmed by the carrier loop
    if (c == 0) begin : g_trim
      assign channel_frequency_trim = frequency_trim;
      assign channel_phase_trim = phase_trim;
    end else begin : g_no_trim
      assign channel_frequency_trim = '0;
      assign channel_phase_trim = '0;
    end

    ddc_clock_gate u_clock_gate (
      .clk_in     (clk_adc_root),
      .enable     (gate_enable[c]),
      .test_enable(gate_test_enable),
      .clk_out    (clk_channel[c])
    );

    ddc_channel u_channel (
      .clk                (clk_channel[c]),
      .rst_n              (rst_adc_sync_n),
      .adc_sample_i       (adc_sample_i[16*c +: 16]),
      .adc_sample_q       (adc_sample_q[16*c +: 16]),
      .restart            (channel_restart[c]),
      .load               (load),
      .load_frequency     (eval_frequency[48*c +: 48]),
      .load_rate          (eval_rate[48*c +: 48]),
      .load_delay         (eval_delay),
      .decim_log2         (mirror_decim_log2),
      .fir_taps           (run_fir_taps[8*c +: 8]),
      .phase              (phase),
      .cycle_count        (cycle_count),
      .instant_tag        (instant_tag),
      .coefficient        (coefficient_read_data[15:0]),
      .frequency_trim     (channel_frequency_trim),
      .phase_trim         (channel_phase_trim),
      .clk_pkt            (clk_pkt_root),
      .sine_write_enable  (sine_write_enable[c]),
      .table_write_address(table_write_address),
      .table_write_data   (table_write_data),
      .sample_valid       (sample_valid[c]),
      .sample_i           (sample_i[16*c +: 16]),
      .sample_q           (sample_q[16*c +: 16]),
      .sample_tag         (sample_tag[TAG_WIDTH*c +: TAG_WIDTH]),
      .sample_deliver     (sample_deliver[c]),
      .sample_repeat      (sample_repeat[c]),
      .event_drop         (event_drop[c]),
      .event_repeat       (event_repeat[c]),
      .restart_request    (channel_restart_request[c])
    );
  end

  // A stopped channel holds its outputs, so a valid pulse counts only in a
  // cycle that follows an edge the gate let through
  logic [NC-1:0] channel_ticked;
  logic [NC-1:0] sample_valid_ticked;
  logic [NC-1:0] event_drop_ticked;
  logic [NC-1:0] event_repeat_ticked;

  always_ff @(posedge clk_adc_root or negedge rst_adc_sync_n) begin
    if (!rst_adc_sync_n) begin
      channel_ticked <= '0;
    end else begin
      channel_ticked <= gate_enable;
    end
  end

  assign sample_valid_ticked = sample_valid & channel_ticked;
  assign event_drop_ticked = event_drop & channel_ticked;
  assign event_repeat_ticked = event_repeat & channel_ticked;

  // Residual carrier loop on the beacon channel
  ddc_carrier_loop u_carrier_loop (
    .clk           (clk_channel[0]),
    .rst_n         (rst_adc_sync_n),
    .restart       (channel_restart[0]),
    .loop_control  (mirror_loop_control),
    .sample_valid  (sample_valid[0]),
    .sample_i      (sample_i[15:0]),
    .sample_q      (sample_q[15:0]),
    .frequency_trim(frequency_trim),
    .phase_trim    (phase_trim)
  );

  // Packets
  logic          fifo_write_valid;
  logic [1:0]    fifo_write_stream;
  logic          fifo_write_first;
  logic          fifo_write_restart;
  logic          fifo_write_last;
  logic [31:0]   fifo_write_data;
  logic [NC-1:0] fifo_restart_missing;

  ddc_packetizer u_packetizer (
    .clk                    (clk_adc_root),
    .rst_n                  (rst_adc_sync_n),
    .sample_valid           (sample_valid_ticked),
    .sample_i               (sample_i),
    .sample_q               (sample_q),
    .sample_tag             (sample_tag),
    .sample_deliver         (sample_deliver),
    .sample_repeat          (sample_repeat),
    .event_drop             (event_drop_ticked),
    .event_repeat           (event_repeat_ticked),
    .channel_restart        (channel_restart),
    .channel_running        (channel_running),
    .channel_stopping       (channel_stopping),
    .restart_slip           (restart_slip),
    .slip_pending           (slip_pending),
    .slip                   (slip),
    .load                   (load),
    .output_instant         (output_instant),
    .instant_tag            (instant_tag),
    .sample_seconds         (sample_seconds),
    .sample_picoseconds     (sample_picoseconds),
    .mirror_decim_log2      (mirror_decim_log2),
    .mirror_stream_id_base  (mirror_stream_id_base),
    .mirror_context_interval(mirror_context_interval),
    .eval_delay_fs          (eval_delay_fs),
    .eval_frequency_hz      (eval_frequency_hz),
    .fifo_restart_missing   (fifo_restart_missing),
    .packet_busy            (packet_busy),
    .fifo_write_valid       (fifo_write_valid),
    .fifo_write_stream      (fifo_write_stream),
    .fifo_write_first       (fifo_write_first),
    .fifo_write_restart     (fifo_write_restart),
    .fifo_write_last        (fifo_write_last),
    .fifo_write_data        (fifo_write_data)
  );

  logic [NUM_QUEUES-1:0]        fifo_queue_ready;
  logic                         fifo_read_enable;
  logic [QUEUE_INDEX_WIDTH-1:0] fifo_read_queue;
  logic                         fifo_read_last;
  logic [31:0]                  fifo_read_data;

  ddc_packet_fifo u_packet_fifo (
    .clk_adc             (clk_adc_root),
    .rst_adc_n           (rst_fifo_adc_n),
    .adc_reset_n         (rst_adc_sync_n),
    .fifo_write_valid    (fifo_write_valid),
    .fifo_write_stream   (fifo_write_stream),
    .fifo_write_first    (fifo_write_first),
    .fifo_write_restart  (fifo_write_restart),
    .fifo_write_last     (fifo_write_last),
    .fifo_write_data     (fifo_write_data),
    .fifo_restart_missing(fifo_restart_missing),
    .clk_pkt             (clk_pkt_root),
    .rst_pkt_n           (rst_pkt_sync_n),
    .fifo_queue_ready    (fifo_queue_ready),
    .fifo_read_enable    (fifo_read_enable),
    .fifo_read_queue     (fifo_read_queue),
    .fifo_read_last      (fifo_read_last),
    .fifo_read_data      (fifo_read_data)
  );

  ddc_stream_tx u_stream_tx (
    .clk          (clk_pkt_root),
    .rst_n        (rst_pkt_sync_n),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready   (m_axis_tready),
    .fifo_queue_ready(fifo_queue_ready),
    .fifo_read_enable(fifo_read_enable),
    .fifo_read_queue (fifo_read_queue),
    .fifo_read_last  (fifo_read_last),
    .fifo_read_data  (fifo_read_data)
  );

  // Spectrum monitor bus
  ddc_monitor_pipe u_monitor_pipe (
    .clk    (clk_pkt_root),
    .rst_n  (rst_pkt_sync_n),
    .mon_in (mon_in),
    .mon_out(mon_out)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
