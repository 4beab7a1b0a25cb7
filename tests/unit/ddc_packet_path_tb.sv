// Packet path testbench: packetizer, packet FIFO and transmitter against a channel model
`timescale 1ns/1ps

module ddc_packet_path_tb;
  import ddc_pkg::*;

  localparam int NC = NUM_CHANNELS;
  localparam real ADC_PERIOD_NS = 12.207;
  localparam real PKT_PERIOD_NS = 13.333;
  localparam longint SECOND_PS32 = 64'd32_000_000_000_000;
  localparam logic [31:0] STREAM_BASE = 32'h0000_1230;

  // Clocks and resets as at the top
  logic clk_adc = 1'b0;
  logic clk_pkt = 1'b0;
  logic rst_adc_n = 1'b0;
  logic rst_pkt_n = 1'b0;
  logic rst_adc_sync_n;
  logic rst_pkt_sync_n;
  logic rst_fifo_adc_n;

  always #(ADC_PERIOD_NS / 2.0) clk_adc = ~clk_adc;
  always #(PKT_PERIOD_NS / 2.0) clk_pkt = ~clk_pkt;

  ddc_reset_sync u_reset_adc (.clk(clk_adc), .rst_in_n(rst_adc_n), .test_mode(1'b0), .rst_out_n(rst_adc_sync_n));
  ddc_reset_sync u_reset_pkt (.clk(clk_pkt), .rst_in_n(rst_pkt_n), .test_mode(1'b0), .rst_out_n(rst_pkt_sync_n));
  ddc_reset_sync u_reset_fifo (.clk(clk_adc), .rst_in_n(rst_pkt_n), .test_mode(1'b0), .rst_out_n(rst_fifo_adc_n));

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL at %0t: %s", $time, what);
      end
    end
  endtask

  // Design under test
  logic [NC-1:0]       sample_valid = '0;
  logic [16*NC-1:0]    sample_i = '0;
  logic [16*NC-1:0]    sample_q = '0;
  logic [TAG_WIDTH*NC-1:0] sample_tag = '0;
  logic [NC-1:0]       sample_deliver = '0;
  logic [NC-1:0]       sample_repeat = '0;
  logic [NC-1:0]       event_drop = '0;
  logic [NC-1:0]       event_repeat = '0;
  logic [NC-1:0]       channel_restart = '0;
  logic [NC-1:0]       channel_running = '0;
  logic [NC-1:0]       channel_stopping = '0;
  logic [NC-1:0]       slip_hold = '0;
  logic [NC-1:0]       stopping;
  logic                restart_slip = 1'b0;
  logic                slip_pending = 1'b0;
  logic                slip = 1'b0;
  logic                load = 1'b0;
  logic                output_instant = 1'b0;
  logic [TAG_WIDTH-1:0] instant_tag = '0;
  logic [31:0]         sample_seconds = 32'd100;
  logic [44:0]         sample_picoseconds = '0;
  logic [3:0]          decim_log2 = 4'd4;
  logic [15:0]         context_interval = 16'd3;
  logic [63:0]         eval_delay_fs = '0;
  logic [64*NC-1:0]    eval_frequency_hz = '0;
  logic [NC-1:0]       packet_busy;
  logic                fifo_write_valid;
  logic [STREAM_INDEX_WIDTH-1:0] fifo_write_stream;
  logic                fifo_write_first;
  logic                fifo_write_restart;
  logic                fifo_write_last;
  logic [31:0]         fifo_write_data;
  logic [NC-1:0]       fifo_restart_missing;
  logic [NUM_QUEUES-1:0] fifo_queue_ready;
  logic                fifo_read_enable;
  logic [QUEUE_INDEX_WIDTH-1:0] fifo_read_queue;
  logic                fifo_read_last;
  logic [31:0]         fifo_read_data;
  logic [31:0]         m_axis_tdata;
  logic                m_axis_tvalid;
  logic                m_axis_tlast;
  logic                m_axis_tready = 1'b1;

  // A slip stops new packets until the restart, as the sequencer does
  assign stopping = channel_stopping | slip_hold;

  ddc_packetizer u_packetizer (
    .clk                    (clk_adc),
    .rst_n                  (rst_adc_sync_n),
    .sample_valid           (sample_valid),
    .sample_i               (sample_i),
    .sample_q               (sample_q),
    .sample_tag             (sample_tag),
    .sample_deliver         (sample_deliver),
    .sample_repeat          (sample_repeat),
    .event_drop             (event_drop),
    .event_repeat           (event_repeat),
    .channel_restart        (channel_restart),
    .channel_running        (channel_running),
    .channel_stopping       (stopping),
    .restart_slip           (restart_slip),
    .slip_pending           (slip_pending),
    .slip                   (slip),
    .load                   (load),
    .output_instant         (output_instant),
    .instant_tag            (instant_tag),
    .sample_seconds         (sample_seconds),
    .sample_picoseconds     (sample_picoseconds),
    .mirror_decim_log2      (decim_log2),
    .mirror_stream_id_base  (STREAM_BASE),
    .mirror_context_interval(context_interval),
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

  ddc_packet_fifo u_packet_fifo (
    .clk_adc             (clk_adc),
    .rst_adc_n           (rst_fifo_adc_n),
    .adc_reset_n         (rst_adc_sync_n),
    .fifo_write_valid    (fifo_write_valid),
    .fifo_write_stream   (fifo_write_stream),
    .fifo_write_first    (fifo_write_first),
    .fifo_write_restart  (fifo_write_restart),
    .fifo_write_last     (fifo_write_last),
    .fifo_write_data     (fifo_write_data),
    .fifo_restart_missing(fifo_restart_missing),
    .clk_pkt             (clk_pkt),
    .rst_pkt_n           (rst_pkt_sync_n),
    .fifo_queue_ready    (fifo_queue_ready),
    .fifo_read_enable    (fifo_read_enable),
    .fifo_read_queue     (fifo_read_queue),
    .fifo_read_last      (fifo_read_last),
    .fifo_read_data      (fifo_read_data)
  );

  ddc_stream_tx u_stream_tx (
    .clk             (clk_pkt),
    .rst_n           (rst_pkt_sync_n),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready),
    .fifo_queue_ready(fifo_queue_ready),
    .fifo_read_enable(fifo_read_enable),
    .fifo_read_queue (fifo_read_queue),
    .fifo_read_last  (fifo_read_last),
    .fifo_read_data  (fifo_read_data)
  );

  // Sequencer model: counter, instants, loads, sample time
  int          adc_cycle = 0;
  logic [9:0]  cycle_count = '0;
  int          load_index = 0;
  logic [63:0] hz_in_force [NC];
  logic [63:0] dfs_in_force;
  int          jump_at_instant = -1;
  bit [NC-1:0] restart_request = '0;
  bit          slip_request = 1'b0;
  bit          slip_now = 1'b0;
  int          held_runs [4];
  int          periodic_count = 0;

  function automatic logic [63:0] hz_value(int channel, int index);
    return 64'h0123_4567_0000_0000 + 64'(channel) * 64'h1_0000_0000_0000 + 64'(index) * 64'd977;
  endfunction

  // Channel model state
  localparam int MAX_PENDING = 64;
  int          latency;
  int          instant_count [NC];
  int          run_number [NC];
  int          sample_count [NC];
  int          emitted_count [NC];
  bit          running [NC];
  bit          drop_pending [NC];
  bit          repeat_pending [NC];
  int          slip_total [NC];
  logic [3:0]  run_flags [NC];
  int          force_repeat_sequence = -1;
  int          drop_per_mille = 0;
  int          repeat_per_mille = 0;

  // Scheduled emissions
  typedef struct {
    int          due;
    int          channel;
    logic [TAG_WIDTH-1:0] tag;
    bit          deliver;
    bit          repeated;
    bit          drop;
    logic [31:0] value;
  } emission_t;

  emission_t emissions [$];

  // Expected samples, keyed by channel, run and sequence
  logic [31:0] expect_seconds [int];
  logic [39:0] expect_ps [int];
  logic [63:0] expect_hz [int];
  logic [63:0] expect_dfs [int];
  int          run_total [int];

  function automatic int sample_key(int channel, int run, int index);
    return (channel << 28) | (run << 20) | index;
  endfunction

  // Expected context packets per channel
  typedef struct {
    int          channel;
    int          run;
    int          seq;
    logic [31:0] seconds;
    logic [39:0] ps;
    logic [63:0] hz;
    logic [63:0] dfs;
    logic [3:0]  flags;
  } context_t;

  context_t context_expected [$];
  int       restart_context_due [NC];

  // First data packet received and restart context received, by channel and run
  int       first_received [int];
  int       announced [int];

  function automatic logic [44:0] advance_time(input logic [44:0] ps, input longint step, output bit wrapped);
    longint value;
    value = longint'(ps) + step;
    wrapped = (value >= SECOND_PS32);
    if (wrapped) begin
      value = value - SECOND_PS32;
    end
    return value[44:0];
  endfunction

  always @(posedge clk_adc) begin
    logic [7:0]  phase_now;
    logic [7:0]  mask;

    mask = 8'hff >> (4'd8 - decim_log2);
    adc_cycle <= adc_cycle + 1;

    if (!rst_adc_sync_n) begin
      cycle_count <= '0;
      output_instant <= 1'b0;
      instant_tag <= '0;
      load <= 1'b0;
      channel_restart <= '0;
      slip_hold <= '0;
    end else begin
      if (cycle_count == 10'd1023) begin
        slip_hold <= '0;
      end else if (slip) begin
        slip_hold <= channel_running;
      end
      cycle_count <= cycle_count + 10'd1;
      phase_now = (cycle_count[7:0] + 8'd1) & mask;
      output_instant <= (phase_now == mask);
      if (output_instant) begin
        instant_tag <= instant_tag + TAG_WIDTH'(1);
      end
      load <= (cycle_count == 10'd1023);
      for (int c = 0; c < NC; c++) begin
        channel_restart[c] <= (cycle_count == 10'd1023) && restart_request[c];
      end
      if (cycle_count == 10'd1023) begin
        restart_slip <= slip_request;
      end else if (load) begin
        restart_slip <= 1'b0;
      end
    end
  end

  // Loads, channel model, restarts and sample time
  always @(posedge clk_adc) begin
    bit          jump_now;
    bit          wrapped;
    logic [44:0] ps_next;

    jump_now = 1'b0;
    sample_valid <= '0;
    sample_repeat <= '0;
    event_drop <= '0;
    event_repeat <= '0;

    if (!rst_adc_sync_n) begin
      emissions.delete();
      for (int c = 0; c < NC; c++) begin
        if (running[c]) begin
          run_total[sample_key(c, run_number[c], 0)] = emitted_count[c];
        end
        running[c] = 1'b0;
        channel_running[c] <= 1'b0;
      end
      periodic_count = 0;
      slip <= 1'b0;
    end else begin
      // The packet open at a slip is discarded, along with a sample that arrives with it
      slip <= slip_now;
      if (slip_now) begin
        for (int c = 0; c < NC; c++) begin
          slip_total[c] = emitted_count[c] / 32 * 32;
        end
        slip_now = 1'b0;
      end

      // Ephemeris values change well after each load
      if (cycle_count == 10'd500) begin
        for (int c = 0; c < NC; c++) begin
          eval_frequency_hz[64*c +: 64] <= hz_value(c, load_index + 1);
        end
        eval_delay_fs <= 64'h0000_0042_0000_0000 + 64'(load_index + 1) * 64'd123_457;
      end

      // Load cycle
      if (load) begin
        bit periodic;
        load_index++;
        for (int c = 0; c < NC; c++) begin
          hz_in_force[c] = eval_frequency_hz[64*c +: 64];
        end
        dfs_in_force = eval_delay_fs;
        periodic_count++;
        periodic = (context_interval != 0) && (periodic_count >= int'(context_interval));
        if (periodic) begin
          periodic_count = 0;
        end
        for (int c = 0; c < NC; c++) begin
          if (channel_restart[c]) begin
            if (running[c]) begin
              run_total[sample_key(c, run_number[c], 0)] = (slip_total[c] >= 0) ? slip_total[c] : emitted_count[c];
            end
            slip_total[c] = -1;
            run_number[c]++;
            sample_count[c] = 0;
            emitted_count[c] = 0;
            instant_count[c] = 0;
            running[c] = 1'b1;
            channel_running[c] <= 1'b1;
            drop_pending[c] = 1'b0;
            repeat_pending[c] = 1'b0;
            restart_context_due[c] = restart_slip ? 2 : 1;
            run_flags[c] = restart_slip ? 4'b0011 : 4'b0001;
            restart_request[c] = 1'b0;
            // Emissions of the old run are cancelled
            for (int k = emissions.size() - 1; k >= 0; k--) begin
              if (emissions[k].channel == c) begin
                emissions.delete(k);
              end
            end
          end else if (running[c] && (drop_pending[c] || repeat_pending[c] || periodic)) begin
            context_t entry;
            entry.seconds = sample_seconds;
            entry.ps = sample_picoseconds[44:5];
            entry.hz = hz_in_force[c];
            entry.dfs = dfs_in_force;
            entry.flags = {repeat_pending[c], drop_pending[c], 2'b00};
            entry.channel = c;
            entry.run = run_number[c];
            entry.seq = -1;
            context_expected.push_back(entry);
            drop_pending[c] = 1'b0;
            repeat_pending[c] = 1'b0;
          end
        end
        slip_request = 1'b0;
      end

      // Events count for the first load after the cycle in which they are seen
      for (int c = 0; c < NC; c++) begin
        if (channel_restart[c]) begin
          drop_pending[c] = 1'b0;
          repeat_pending[c] = 1'b0;
        end else if (load) begin
          drop_pending[c] = event_drop[c];
          repeat_pending[c] = event_repeat[c];
        end else begin
          drop_pending[c] |= event_drop[c];
          repeat_pending[c] |= event_repeat[c];
        end
      end

      // Output instants
      if (output_instant) begin
        for (int c = 0; c < NC; c++) begin
          if (running[c] && !stopping[c] || running[c] && packet_busy[c]) begin
            emission_t item;
            int key;
            instant_count[c]++;
            if (c == 0 && instant_count[c] == jump_at_instant) begin
              jump_now = 1'b1;
            end
            item.due = adc_cycle + latency;
            item.channel = c;
            item.tag = instant_tag;
            item.deliver = (instant_count[c] >= 8);
            item.repeated = 1'b0;
            item.drop = item.deliver && ($urandom_range(999) < drop_per_mille);
            item.value = {c[1:0], run_number[c][5:0], sample_count[c][23:0]};
            if (item.deliver && !item.drop) begin
              key = sample_key(c, run_number[c], sample_count[c]);
              expect_seconds[key] = sample_seconds;
              expect_ps[key] = sample_picoseconds[44:5];
              expect_hz[key] = hz_in_force[c];
              expect_dfs[key] = dfs_in_force;
              sample_count[c]++;
            end
            emissions.push_back(item);
            if (item.deliver && !item.drop
                && (($urandom_range(999) < repeat_per_mille) || force_repeat_sequence == sample_count[c])) begin
              bit          wrapped;
              logic [44:0] ps_repeat;
              item.due = item.due + 1;
              item.repeated = 1'b1;
              item.value = {c[1:0], run_number[c][5:0], sample_count[c][23:0]};
              key = sample_key(c, run_number[c], sample_count[c]);
              ps_repeat = advance_time(sample_picoseconds, longint'(390625) << decim_log2, wrapped);
              expect_seconds[key] = sample_seconds + 32'(wrapped);
              expect_ps[key] = ps_repeat[44:5];
              expect_hz[key] = hz_in_force[c];
              expect_dfs[key] = dfs_in_force;
              sample_count[c]++;
              emissions.push_back(item);
            end
          end
        end
      end

      // Emissions due now
      for (int k = 0; k < emissions.size(); k++) begin
        if (emissions[k].due == adc_cycle) begin
          int c;
          c = emissions[k].channel;
          if (emissions[k].drop) begin
            event_drop[c] <= 1'b1;
          end else begin
            sample_valid[c] <= 1'b1;
            emitted_count[c] += int'(emissions[k].deliver);
            sample_i[16*c +: 16] <= emissions[k].value[31:16];
            sample_q[16*c +: 16] <= emissions[k].value[15:0];
            sample_tag[TAG_WIDTH*c +: TAG_WIDTH] <= emissions[k].tag;
            sample_deliver[c] <= emissions[k].deliver;
            sample_repeat[c] <= emissions[k].repeated;
            if (emissions[k].repeated) begin
              event_repeat[c] <= 1'b1;
            end
            // The restart context packet carries the stamp of the first sample, and
            // another follows each packet while the FIFO reports the last one dropped
            if (emissions[k].deliver && emissions[k].value[4:0] == 5'd0
                && (emissions[k].value[23:0] == 24'd0 && restart_context_due[c] != 0
                    || emissions[k].value[23:0] != 24'd0 && fifo_restart_missing[c])) begin
              context_t entry;
              int key;
              key = sample_key(c, run_number[c], int'(emissions[k].value[23:0]));
              entry.seconds = expect_seconds[key];
              entry.ps = expect_ps[key];
              entry.hz = expect_hz[key];
              entry.dfs = expect_dfs[key];
              entry.flags = run_flags[c];
              entry.channel = c;
              entry.run = run_number[c];
              entry.seq = int'(emissions[k].value[23:0]);
              context_expected.push_back(entry);
              restart_context_due[c] = 0;
            end
          end
        end
      end
      for (int k = emissions.size() - 1; k >= 0; k--) begin
        if (emissions[k].due <= adc_cycle) begin
          emissions.delete(k);
        end
      end
    end

    // Sample time of the next cycle; a jump puts the next instant just before a second
    if (jump_now) begin
      sample_picoseconds <= 45'(SECOND_PS32 - longint'((1 << decim_log2) + 2) * 390625);
    end else begin
      ps_next = advance_time(sample_picoseconds, 390625, wrapped);
      sample_picoseconds <= ps_next;
      if (wrapped) begin
        sample_seconds <= sample_seconds + 32'd1;
      end
    end
  end

  // Receiver, with m_axis_tready high in this share of cycles
  int          ready_per_mille = 1000;
  logic [31:0] packet [$];
  int          data_packets [NC];
  int          context_packets [NC];
  int          dropped_packets = 0;
  bit          wrap_seen = 1'b0;
  int          bubbles = 0;
  bit          count_known [2*NC];
  logic [3:0]  last_count [2*NC];
  int          last_run [NC];
  int          last_sequence [NC];
  bit          relaxed [2*NC];
  logic [31:0] held_data;
  logic        held_last;
  bit          held = 1'b0;

  // Complete packets of the data stream of channel c strictly between two positions
  function automatic int skipped_packets(int c, int run_a, int seq_a, int run_b, int seq_b);
    int total;
    if (run_a == run_b) begin
      return (seq_b - seq_a) / 32 - 1;
    end
    total = run_total[sample_key(c, run_a, 0)] / 32 - seq_a / 32 - 1;
    for (int r = run_a + 1; r < run_b; r++) begin
      total += run_total[sample_key(c, r, 0)] / 32;
    end
    return total + seq_b / 32;
  endfunction

  task automatic check_count(int stream, logic [3:0] count, int skipped);
    if (relaxed[stream]) begin
      // First packet after a FIFO reset, with no drops since
      check(count == 4'd0, $sformatf("stream %0d first count %0d after the FIFO reset", stream, count));
      relaxed[stream] = 1'b0;
      skipped = 0;
    end else if (count_known[stream]) begin
      check(count == last_count[stream] + 4'd1 + 4'(skipped),
            $sformatf("stream %0d count %0d after %0d with %0d dropped", stream, count, last_count[stream], skipped));
    end else begin
      check(count == 4'(skipped), $sformatf("stream %0d first count %0d, %0d dropped", stream, count, skipped));
    end
    dropped_packets += skipped;
    count_known[stream] = 1'b1;
    last_count[stream] = count;
  endtask

  task automatic check_packet();
    logic [3:0]  count;
    logic [31:0] stream_id;
    int          c;
    count = packet[0][19:16];
    stream_id = packet[1] - STREAM_BASE;
    c = int'(stream_id) / 2;
    check(c < NC, $sformatf("stream ID %h", packet[1]));
    if (c >= NC) begin
      return;
    end
    if (packet[0][31:28] == 4'h1) begin
      int run;
      int seq;
      int key;
      check({packet[0][31:20], packet[0][15:0]} == 28'h106_0025, $sformatf("data header %h", packet[0]));
      check(packet.size() == 37 && stream_id[0] == 1'b0, "data packet length and stream");
      if (packet.size() != 37) begin
        return;
      end
      run = int'(packet[5][29:24]);
      seq = int'(packet[5][23:0]);
      key = sample_key(c, run, seq);
      check(packet[5][31:30] == 2'(c) && seq % 32 == 0, $sformatf("channel %0d first sample %h", c, packet[5]));
      if (run_total.exists(sample_key(c, run, 0))) begin
        check(seq + 32 <= run_total[sample_key(c, run, 0)],
              $sformatf("channel %0d run %0d packet from %0d sent, the run has %0d samples in whole packets", c, run,
                        seq, run_total[sample_key(c, run, 0)]));
      end
      if (!first_received.exists(sample_key(c, run, 0)) || seq < first_received[sample_key(c, run, 0)]) begin
        first_received[sample_key(c, run, 0)] = seq;
      end
      for (int k = 0; k < 32; k++) begin
        check(packet[5 + k] == {c[1:0], run[5:0], 24'(seq + k)}, $sformatf("channel %0d sample %0d", c, k));
      end
      check(expect_seconds.exists(key) && packet[2] == expect_seconds[key]
            && {packet[3][7:0], packet[4]} == expect_ps[key] && packet[3][31:8] == 24'd0,
            $sformatf("channel %0d run %0d seq %0d stamp %0d.%h%h", c, run, seq, packet[2], packet[3], packet[4]));
      if (c == 0 && run == 1 && seq == 32) begin
        check(packet[2] == 32'd101 && expect_seconds[key] == 32'd101, "repeat stamp across a second");
        wrap_seen = 1'b1;
      end
      if (data_packets[c] != 0 || count_known[2*c]) begin
        check(run > last_run[c] || (run == last_run[c] && seq > last_sequence[c]),
              $sformatf("channel %0d order", c));
        check_count(2 * c, count, skipped_packets(c, last_run[c], last_sequence[c], run, seq));
      end else begin
        check_count(2 * c, count, skipped_packets(c, 1, -32, run, seq));
      end
      last_run[c] = run;
      last_sequence[c] = seq;
      data_packets[c]++;
    end else begin
      int skipped;
      bit found;
      check({packet[0][31:20], packet[0][15:0]} == 28'h406_000b, $sformatf("context header %h", packet[0]));
      check(packet.size() == 11 && stream_id[0] == 1'b1 && packet[5] == 32'h8411_0000,
            "context length, stream and CIF0");
      if (packet.size() != 11) begin
        return;
      end
      skipped = 0;
      found = 1'b0;
      // Entries of this channel before the match were dropped
      for (int k = 0; k < context_expected.size() && !found; k++) begin
        if (context_expected[k].channel == c) begin
          if (packet[2] == context_expected[k].seconds
              && {packet[3], packet[4]} == {24'd0, context_expected[k].ps}
              && {packet[6], packet[7]} == context_expected[k].hz
              && {packet[8], packet[9]} == context_expected[k].dfs
              && packet[10] == {28'd0, context_expected[k].flags}) begin
            found = 1'b1;
            if (context_expected[k].seq >= 0) begin
              check(!announced.exists(sample_key(c, context_expected[k].run, 0)),
                    $sformatf("channel %0d run %0d announced twice", c, context_expected[k].run));
              announced[sample_key(c, context_expected[k].run, 0)] = context_expected[k].seq;
            end
          end else begin
            skipped++;
          end
          context_expected.delete(k);
          k--;
        end
      end
      check(found, $sformatf("channel %0d context %h at %0d.%h%h not expected", c, packet[10], packet[2], packet[3],
                             packet[4]));
      check_count(2 * c + 1, count, skipped);
      context_packets[c]++;
    end
  endtask

  always @(posedge clk_pkt) begin
    if (!rst_pkt_sync_n) begin
      packet.delete();
      held <= 1'b0;
      check(!m_axis_tvalid, "m_axis_tvalid low in reset");
    end else begin
      // Held words must not change
      if (held) begin
        check(m_axis_tvalid && m_axis_tdata == held_data && m_axis_tlast == held_last, "m_axis word held");
      end
      held <= m_axis_tvalid && !m_axis_tready;
      held_data <= m_axis_tdata;
      held_last <= m_axis_tlast;
      // With m_axis_tready always high a packet moves at one word a cycle
      if (ready_per_mille == 1000 && m_axis_tready && !m_axis_tvalid && packet.size() != 0) begin
        bubbles++;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        packet.push_back(m_axis_tdata);
        if (m_axis_tlast) begin
          check_packet();
          packet.delete();
        end
      end
    end
  end

  // Back-pressure
  always @(posedge clk_pkt) begin
    m_axis_tready <= ($urandom_range(999) < ready_per_mille);
  end

  // Test sequence
  task automatic wait_adc(int cycles);
    repeat (cycles) @(posedge clk_adc);
  endtask

  // Phases last longer at a larger R, so that each sees several packets
  int scale = 1;

  task automatic wait_periods(int cycles_at_16);
    wait_adc(cycles_at_16 * scale);
  endtask

  task automatic wait_load();
    @(posedge clk_adc iff (load == 1'b1));
  endtask

  task automatic stop_channel(int c);
    @(negedge clk_adc);
    channel_stopping[c] = 1'b1;
    @(negedge clk_adc);
    while (packet_busy[c]) begin
      @(negedge clk_adc);
    end
    wait_adc(latency + 4);
    @(negedge clk_adc);
    run_total[sample_key(c, run_number[c], 0)] = emitted_count[c];
    running[c] = 1'b0;
    channel_running[c] = 1'b0;
    channel_stopping[c] = 1'b0;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("decim_log2=%d", decim_log2)) begin
      decim_log2 = 4'd4;
    end
    latency = (1 << decim_log2) + 21;
    scale = 1 << (decim_log2 - 4);
    for (int c = 0; c < NC; c++) begin
      instant_count[c] = 0;
      run_number[c] = 0;
      sample_count[c] = 0;
      emitted_count[c] = 0;
      running[c] = 1'b0;
      drop_pending[c] = 1'b0;
      repeat_pending[c] = 1'b0;
      restart_context_due[c] = 0;
      slip_total[c] = -1;
      run_flags[c] = 4'b0001;
      data_packets[c] = 0;
      context_packets[c] = 0;
      last_run[c] = 0;
      last_sequence[c] = 0;
      hz_in_force[c] = '0;
    end
    for (int s = 0; s < 2 * NC; s++) begin
      count_known[s] = 1'b0;
      relaxed[s] = 1'b0;
      last_count[s] = '0;
    end
    dfs_in_force = '0;
    sample_picoseconds = 45'd1_000_000;

    // Reset, then both channels start at the first load
    wait_adc(10);
    rst_pkt_n = 1'b1;
    wait_adc(10);
    rst_adc_n = 1'b1;
    restart_request = '1;

    // Steady running with a forced repeat across a second at the first packet boundary
    wait_load();
    force_repeat_sequence = 32;
    jump_at_instant = 38;
    wait_periods(3000);
    ready_per_mille = 700;
    force_repeat_sequence = -1;
    drop_per_mille = 30;
    repeat_per_mille = 30;
    wait_periods(40000);

    // Slip in the middle of both channels' packets. The open packets are
    // discarded, and both channels restart at the next load.
    wait_load();
    wait_adc($urandom_range(300, 700));
    @(negedge clk_adc);
    slip_now = 1'b1;
    slip_request = 1'b1;
    restart_request = '1;
    wait_load();
    wait_periods(30000);

    // Stop and restart channel 1
    stop_channel(1);
    wait_periods(5000);
    restart_request[1] = 1'b1;
    wait_load();
    wait_periods(20000);

    // Long back-pressure: queues fill and drop whole packets
    ready_per_mille = 0;
    wait_periods(12000);
    ready_per_mille = 800;
    wait_periods(20000);

    // Context queue held full by periodic context packets, which leave one slot
    // for each channel's restart context. Channel 0 then restarts three times
    // and channel 1 once, so the last two restart contexts find no room and
    // their channels send no data until a later one is queued.
    ready_per_mille = 0;
    context_interval = 16'd1;
    wait_adc(6 * 1024);
    for (int k = 0; k < 4; k++) begin
      restart_request[k / 3] = 1'b1;
      wait_load();
      wait_adc((9 << decim_log2) + latency + 100);
      held_runs[k] = run_number[k / 3];
    end
    check(fifo_restart_missing == 2'b11, $sformatf("restart contexts missing %b with the queue held full",
                                                 fifo_restart_missing));
    wait_periods(1500);
    ready_per_mille = 1000;
    wait_periods(3000);
    check(fifo_restart_missing == 2'b00, $sformatf("restart contexts missing %b after the queue drained",
                                                 fifo_restart_missing));
    check(announced.exists(sample_key(0, held_runs[0], 0)) && announced[sample_key(0, held_runs[0], 0)] == 0
          && announced.exists(sample_key(0, held_runs[1], 0)) && announced[sample_key(0, held_runs[1], 0)] == 0,
          "the first two restart contexts found room in the slots kept back");
    check(announced.exists(sample_key(0, held_runs[2], 0)) && announced[sample_key(0, held_runs[2], 0)] > 0
          && announced.exists(sample_key(1, held_runs[3], 0)) && announced[sample_key(1, held_runs[3], 0)] > 0,
          "the restart contexts that found no room were sent again with a later packet's stamp");
    context_interval = 16'd3;
    ready_per_mille = 800;
    wait_periods(5000);

    // clk_adc reset in the middle of packets
    @(negedge clk_adc);
    rst_adc_n = 1'b0;
    wait_adc(10);
    rst_adc_n = 1'b1;
    restart_request = '1;
    wait_load();
    wait_periods(25000);

    // FIFO reset in the middle of packets: counts start again
    @(negedge clk_adc);
    rst_pkt_n = 1'b0;
    wait_adc(12);
    for (int s = 0; s < 2 * NC; s++) begin
      count_known[s] = 1'b0;
    end
    for (int s = 0; s < 2 * NC; s++) begin
      relaxed[s] = 1'b1;
    end
    rst_pkt_n = 1'b1;
    wait_periods(25000);

    // Drain
    stop_channel(0);
    stop_channel(1);
    ready_per_mille = 1000;
    wait_adc(4000);

    for (int c = 0; c < NC; c++) begin
      check(data_packets[c] > 20, $sformatf("channel %0d sent %0d data packets", c, data_packets[c]));
      check(context_packets[c] > 5, $sformatf("channel %0d sent %0d context packets", c, context_packets[c]));
      $display("channel %0d: %0d data packets, %0d context packets", c, data_packets[c], context_packets[c]);
    end
    check(dropped_packets > 0, "back-pressure dropped packets");
    check(wrap_seen, "repeat stamp across a second seen");
    check(bubbles == 0, $sformatf("%0d idle cycles inside packets", bubbles));
    // No data packet of a run was queued before a restart context that announced it
    foreach (first_received[key]) begin
      check(announced.exists(key) && announced[key] <= first_received[key],
            $sformatf("channel %0d run %0d: first data packet from sample %0d, announced from %0d", key >> 28,
                      (key >> 20) & 255, first_received[key], announced.exists(key) ? announced[key] : -1));
    end
    $display("dropped packets counted: %0d", dropped_packets);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
