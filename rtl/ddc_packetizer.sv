// Packetizer: data and context packets of every channel into the FIFO write port
//
// Each channel collects its delivered samples, 32 a packet, in a small buffer,
// and one shared engine computes the stamp, writes the data header and then
// the restart and load context packets. Sample words take the write port first
// and the engine fills the idle cycles, writing one context packet whole
// before the next. Stamps come from a history of output-instant times indexed
// by the instant tag, and the Hz and Dfs values of the last two loads are kept
// so that a restart context packet carries those in force at its stamp. While
// the FIFO reports a channel's restart context dropped, each of its data
// headers is followed by another restart context with that packet's stamp.
module ddc_packetizer
  import ddc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [NUM_CHANNELS-1:0]       sample_valid,
  input  logic [16*NUM_CHANNELS-1:0]    sample_i,
  input  logic [16*NUM_CHANNELS-1:0]    sample_q,
  input  logic [TAG_WIDTH*NUM_CHANNELS-1:0] sample_tag,
  input  logic [NUM_CHANNELS-1:0]       sample_deliver,
  input  logic [NUM_CHANNELS-1:0]       sample_repeat,
  input  logic [NUM_CHANNELS-1:0]       event_drop,
  input  logic [NUM_CHANNELS-1:0]       event_repeat,
  input  logic [NUM_CHANNELS-1:0]       channel_restart,
  input  logic [NUM_CHANNELS-1:0]       channel_running,
  input  logic [NUM_CHANNELS-1:0]       channel_stopping,
  input  logic                          restart_slip,
  input  logic                          slip_pending,
  input  logic                          slip,
  input  logic                          load,
  input  logic                          output_instant,
  input  logic [TAG_WIDTH-1:0]          instant_tag,
  input  logic [31:0]                   sample_seconds,
  input  logic [44:0]                   sample_picoseconds,
  input  logic [3:0]                    mirror_decim_log2,
  input  logic [31:0]                   mirror_stream_id_base,
  input  logic [15:0]                   mirror_context_interval,
  input  logic [63:0]                   eval_delay_fs,
  input  logic [64*NUM_CHANNELS-1:0]    eval_frequency_hz,
  input  logic [NUM_CHANNELS-1:0]       fifo_restart_missing,
  output logic [NUM_CHANNELS-1:0]       packet_busy,
  output logic                          fifo_write_valid,
  output logic [STREAM_INDEX_WIDTH-1:0] fifo_write_stream,
  output logic                          fifo_write_first,
  output logic                          fifo_write_restart,
  output logic                          fifo_write_last,
  output logic [31:0]                   fifo_write_data
);

  localparam int NC = NUM_CHANNELS;
  localparam int CW = (NC > 2) ? 2 : 1;
  localparam int SW = STREAM_INDEX_WIDTH;

  localparam logic [31:0] DATA_HEADER = 32'h1060_0000 | DATA_PACKET_WORDS;
  localparam logic [31:0] CONTEXT_HEADER = 32'h4060_0000 | CONTEXT_PACKET_WORDS;
  localparam logic [31:0] CONTEXT_CIF0 = 32'h8411_0000;

  // One second in picoseconds with five fraction bits, negated
  localparam logic [45:0] MINUS_SECOND = ~(46'd1_000_000_000_000 << 5) + 46'd1;

  localparam logic [1:0] JOB_HEADER = 2'd0;
  localparam logic [1:0] JOB_RESTART = 2'd1;
  localparam logic [1:0] JOB_LOAD = 2'd2;

  localparam logic [2:0] ENGINE_IDLE = 3'd0;
  localparam logic [2:0] ENGINE_FETCH = 3'd1;
  localparam logic [2:0] ENGINE_ADD_LOW = 3'd2;
  localparam logic [2:0] ENGINE_ADD_HIGH = 3'd3;
  localparam logic [2:0] ENGINE_SELECT = 3'd4;
  localparam logic [2:0] ENGINE_WORDS = 3'd5;

  // Output-instant history
  logic [31:0] history_seconds [HISTORY_DEPTH];
  logic [44:0] history_picoseconds [HISTORY_DEPTH];
  logic [HISTORY_DEPTH-1:0] history_old;

  always_ff @(posedge clk) begin
    if (output_instant) begin
      history_seconds[instant_tag] <= sample_seconds;
      history_picoseconds[instant_tag] <= sample_picoseconds;
    end
  end

  // An entry is old once a load has followed its instant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_old <= '0;
    end else begin
      for (int t = 0; t < HISTORY_DEPTH; t++) begin
        if (output_instant && instant_tag == t[TAG_WIDTH-1:0]) begin
          history_old[t] <= 1'b0;
        end else if (load) begin
          history_old[t] <= 1'b1;
        end
      end
    end
  end

  // Loaded values, current and previous
  logic [63:0] hz_current [NC];
  logic [63:0] hz_previous [NC];
  logic [63:0] dfs_current;
  logic [63:0] dfs_previous;
  logic [31:0] load_seconds;
  logic [39:0] load_picoseconds;

  always_ff @(posedge clk) begin
    if (load) begin
      for (int c = 0; c < NC; c++) begin
        hz_previous[c] <= hz_current[c];
        hz_current[c] <= eval_frequency_hz[64*c +: 64];
      end
      dfs_previous <= dfs_current;
      dfs_current <= eval_delay_fs;
      load_seconds <= sample_seconds;
      load_picoseconds <= sample_picoseconds[44:5];
    end
  end

  // Periodic context
  logic [15:0] load_count;
  logic [15:0] load_count_next;
  logic        periodic;

  assign load_count_next = load_count + 16'd1;
  assign periodic = (mirror_context_interval != 16'd0) && (load_count_next >= mirror_context_interval);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_count <= '0;
    end else if (load) begin
      load_count <= periodic ? 16'd0 : load_count_next;
    end
  end

  // Sample intake
  logic [NC-1:0] sample_take;
  logic [NC-1:0] sample_open;
  logic [NC-1:0] sample_accept;

  always_comb begin
    for (int c = 0; c < NC; c++) begin
      sample_take[c] = sample_valid[c] & sample_deliver[c];
      sample_open[c] = sample_take[c] & ~packet_busy[c] & ~channel_stopping[c];
      sample_accept[c] = sample_take[c] & (packet_busy[c] | ~channel_stopping[c]);
    end
  end

  // Per-channel state
  logic [4:0]    receive_count [NC];
  logic [31:0]   buffer_data [NC][4];
  logic [1:0]    buffer_write_pointer [NC];
  logic [1:0]    buffer_read_pointer [NC];
  logic [2:0]    buffer_level [NC];
  logic [4:0]    write_count [NC];
  logic [NC-1:0] header_done;
  logic [NC-1:0] open_request;
  logic [NC-1:0] restart_pending;
  logic [NC-1:0] restart_from_slip;
  logic [NC-1:0] restart_request;
  logic [NC-1:0] load_request;
  logic [NC-1:0] load_drop;
  logic [NC-1:0] load_repeat;
  logic [NC-1:0] drop_pending;
  logic [NC-1:0] repeat_pending;
  logic [31:0]   stamp_seconds [NC];
  logic [44:0]   stamp_picoseconds [NC];
  logic [NC-1:0] stamp_repeat;
  logic [NC-1:0] stamp_old;

  // A restart abandons the open packet, and so does a slip, because the
  // samples after the lost edges no longer follow its stamp. From the check
  // that finds the slip to its load every packet is abandoned as it opens.
  // The slip pulse covers the cycle after the load, and from then on the
  // sequencer's pending restart stops new packets.
  logic [NC-1:0] packet_abandon;

  assign packet_abandon = channel_restart | ({NC{slip | slip_pending}} & (packet_busy | sample_open));

  // Restart contexts that the FIFO dropped. The flag is cleared by the FIFO
  // reset at any time, so it passes a synchroniser.
  logic [NC-1:0] restart_missing;

  ddc_sync #(
    .WIDTH(NC)
  ) u_restart_missing_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (fifo_restart_missing),
    .q    (restart_missing)
  );

  // Write port arbitration: samples first, lowest channel first
  logic [NC-1:0] sample_ready;
  logic [NC-1:0] sample_pop;
  logic          sample_write;
  logic [CW-1:0] sample_channel;

  always_comb begin
    sample_write = 1'b0;
    sample_channel = '0;
    for (int c = NC - 1; c >= 0; c--) begin
      sample_ready[c] = header_done[c] & (buffer_level[c] != 3'd0);
      if (sample_ready[c]) begin
        sample_write = 1'b1;
        sample_channel = c[CW-1:0];
      end
    end
    for (int c = 0; c < NC; c++) begin
      sample_pop[c] = sample_write && sample_channel == c[CW-1:0];
    end
  end

  // Engine state
  logic [2:0]    engine_state;
  logic [1:0]    job_kind;
  logic [CW-1:0] job_channel;
  logic [3:0]    word_index;
  logic          engine_write;
  logic          word_final;
  logic          job_aborted;
  logic          header_finished;
  logic          context_finished;

  assign engine_write = (engine_state == ENGINE_WORDS) & ~sample_write;
  assign word_final = (job_kind == JOB_HEADER) ? (word_index == 4'(DATA_HEADER_WORDS - 1))
                                               : (word_index == 4'(CONTEXT_PACKET_WORDS - 1));
  assign job_aborted = (job_kind == JOB_HEADER) & packet_abandon[job_channel];
  assign header_finished = engine_write & word_final & (job_kind == JOB_HEADER) & ~job_aborted;
  assign context_finished = engine_write & word_final & (job_kind != JOB_HEADER);

  // Next job: headers first, then restart and load context packets
  logic          job_found;
  logic [1:0]    job_next_kind;
  logic [CW-1:0] job_next_channel;

  always_comb begin
    job_found = 1'b0;
    job_next_kind = JOB_HEADER;
    job_next_channel = '0;
    for (int c = NC - 1; c >= 0; c--) begin
      if (load_request[c]) begin
        job_found = 1'b1;
        job_next_kind = JOB_LOAD;
        job_next_channel = c[CW-1:0];
      end
    end
    for (int c = NC - 1; c >= 0; c--) begin
      if (restart_request[c]) begin
        job_found = 1'b1;
        job_next_kind = JOB_RESTART;
        job_next_channel = c[CW-1:0];
      end
    end
    for (int c = NC - 1; c >= 0; c--) begin
      if (open_request[c] & ~header_done[c] & ~packet_abandon[c]) begin
        job_found = 1'b1;
        job_next_kind = JOB_HEADER;
        job_next_channel = c[CW-1:0];
      end
    end
  end

  // Stamp arithmetic: a repeat adds R sample periods, then the second wraps
  logic [26:0] period_step;
  logic [45:0] period_step_wrap;
  logic [44:0] step_addend;
  logic [45:0] wrap_addend;
  logic [23:0] sum_low;
  logic [23:0] wrap_sum_low;
  logic [44:0] sum;
  logic [45:0] wrap_sum;
  logic [44:0] work_picoseconds;
  logic        work_repeat;

  // R sample periods, alone and less one second
  always_ff @(posedge clk) begin
    period_step <= 27'(SAMPLE_PERIOD_PS32) << mirror_decim_log2;
    period_step_wrap <= {19'd0, period_step} + MINUS_SECOND;
  end

  assign step_addend = work_repeat ? {18'd0, period_step} : 45'd0;
  assign wrap_addend = work_repeat ? period_step_wrap : MINUS_SECOND;

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_FETCH) begin
      work_picoseconds <= stamp_picoseconds[job_channel];
      work_repeat <= stamp_repeat[job_channel];
    end
    if (engine_state == ENGINE_ADD_LOW) begin
      sum_low <= {1'b0, work_picoseconds[22:0]} + {1'b0, step_addend[22:0]};
      wrap_sum_low <= {1'b0, work_picoseconds[22:0]} + {1'b0, wrap_addend[22:0]};
    end
    if (engine_state == ENGINE_ADD_HIGH) begin
      // The plain sum stays below 2^45, the wrapped one needs a sign bit
      sum <= {work_picoseconds[44:23] + step_addend[44:23] + {21'd0, sum_low[23]}, sum_low[22:0]};
      wrap_sum <= {{1'b0, work_picoseconds[44:23]} + wrap_addend[45:23] + {22'd0, wrap_sum_low[23]},
                   wrap_sum_low[22:0]};
    end
  end

  // Engine sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      job_kind <= JOB_HEADER;
      job_channel <= '0;
      word_index <= '0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          word_index <= '0;
          if (job_found) begin
            job_kind <= job_next_kind;
            job_channel <= job_next_channel;
            engine_state <= (job_next_kind == JOB_HEADER) ? ENGINE_FETCH : ENGINE_WORDS;
          end
        end
        ENGINE_FETCH: begin
          engine_state <= job_aborted ? ENGINE_IDLE : ENGINE_ADD_LOW;
        end
        ENGINE_ADD_LOW: begin
          engine_state <= job_aborted ? ENGINE_IDLE : ENGINE_ADD_HIGH;
        end
        ENGINE_ADD_HIGH: begin
          engine_state <= job_aborted ? ENGINE_IDLE : ENGINE_SELECT;
        end
        ENGINE_SELECT: begin
          engine_state <= job_aborted ? ENGINE_IDLE : ENGINE_WORDS;
        end
        default: begin
          if (job_aborted) begin
            engine_state <= ENGINE_IDLE;
          end else if (engine_write) begin
            word_index <= word_index + 4'd1;
            if (word_final) begin
              engine_state <= ENGINE_IDLE;
            end
          end
        end
      endcase
    end
  end

  // Per-channel registers with reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_busy <= '0;
      header_done <= '0;
      open_request <= '0;
      restart_pending <= '0;
      restart_from_slip <= '0;
      restart_request <= '0;
      load_request <= '0;
      load_drop <= '0;
      load_repeat <= '0;
      drop_pending <= '0;
      repeat_pending <= '0;
      stamp_old <= '0;
      for (int c = 0; c < NC; c++) begin
        receive_count[c] <= '0;
        buffer_write_pointer[c] <= '0;
        buffer_read_pointer[c] <= '0;
        buffer_level[c] <= '0;
        write_count[c] <= '0;
      end
    end else begin
      for (int c = 0; c < NC; c++) begin
        // Drop and repeat events wait for the next load
        if (channel_restart[c]) begin
          drop_pending[c] <= 1'b0;
          repeat_pending[c] <= 1'b0;
        end else if (load) begin
          drop_pending[c] <= event_drop[c];
          repeat_pending[c] <= event_repeat[c];
        end else begin
          drop_pending[c] <= drop_pending[c] | event_drop[c];
          repeat_pending[c] <= repeat_pending[c] | event_repeat[c];
        end

        if (load && channel_running[c] && !channel_restart[c]
            && (drop_pending[c] || repeat_pending[c] || periodic)) begin
          load_request[c] <= 1'b1;
          load_drop[c] <= drop_pending[c];
          load_repeat[c] <= repeat_pending[c];
        end else if (context_finished && job_kind == JOB_LOAD && job_channel == c[CW-1:0]) begin
          load_request[c] <= 1'b0;
        end

        // Stamps of the first sample; its values may be those of the previous load
        if (sample_open[c] && !channel_restart[c]) begin
          stamp_old[c] <= history_old[sample_tag[TAG_WIDTH*c +: TAG_WIDTH]] | load;
        end else if (load) begin
          stamp_old[c] <= 1'b1;
        end

        if (packet_abandon[c]) begin
          packet_busy[c] <= 1'b0;
          receive_count[c] <= '0;
          buffer_write_pointer[c] <= '0;
          buffer_read_pointer[c] <= '0;
          buffer_level[c] <= '0;
          write_count[c] <= '0;
          header_done[c] <= 1'b0;
          open_request[c] <= 1'b0;
          restart_request[c] <= 1'b0;
          if (channel_restart[c]) begin
            restart_pending[c] <= 1'b1;
            restart_from_slip[c] <= restart_slip;
          end
        end else begin
          // Receive side
          if (sample_accept[c]) begin
            buffer_write_pointer[c] <= buffer_write_pointer[c] + 2'd1;
            if (receive_count[c] == 5'd31) begin
              packet_busy[c] <= 1'b0;
              receive_count[c] <= '0;
            end else begin
              packet_busy[c] <= 1'b1;
              receive_count[c] <= receive_count[c] + 5'd1;
            end
          end
          if (sample_pop[c]) begin
            buffer_read_pointer[c] <= buffer_read_pointer[c] + 2'd1;
          end
          if (sample_accept[c] && !sample_pop[c]) begin
            buffer_level[c] <= buffer_level[c] + 3'd1;
          end else if (sample_pop[c] && !sample_accept[c]) begin
            buffer_level[c] <= buffer_level[c] - 3'd1;
          end

          // Write side
          if (sample_open[c]) begin
            open_request[c] <= 1'b1;
          end else if (header_finished && job_channel == c[CW-1:0]) begin
            open_request[c] <= 1'b0;
          end

          if (header_finished && job_channel == c[CW-1:0]) begin
            header_done[c] <= 1'b1;
            write_count[c] <= '0;
          end else if (sample_pop[c]) begin
            write_count[c] <= write_count[c] + 5'd1;
            if (write_count[c] == 5'd31) begin
              header_done[c] <= 1'b0;
            end
          end

          // The restart context packet follows the first header, and every
          // header while the last one is missing
          if (header_finished && job_channel == c[CW-1:0] && (restart_pending[c] || restart_missing[c])) begin
            restart_pending[c] <= 1'b0;
            restart_request[c] <= 1'b1;
          end else if (context_finished && job_kind == JOB_RESTART && job_channel == c[CW-1:0]) begin
            restart_request[c] <= 1'b0;
          end
        end
      end
    end
  end

  // Per-channel data
  always_ff @(posedge clk) begin
    for (int c = 0; c < NC; c++) begin
      if (sample_accept[c]) begin
        buffer_data[c][buffer_write_pointer[c]] <= {sample_i[16*c +: 16], sample_q[16*c +: 16]};
      end
      if (sample_open[c]) begin
        stamp_seconds[c] <= history_seconds[sample_tag[TAG_WIDTH*c +: TAG_WIDTH]];
        stamp_picoseconds[c] <= history_picoseconds[sample_tag[TAG_WIDTH*c +: TAG_WIDTH]];
        stamp_repeat[c] <= sample_repeat[c];
      end else if (engine_state == ENGINE_SELECT && job_channel == c[CW-1:0]) begin
        if (!wrap_sum[45]) begin
          stamp_seconds[c] <= stamp_seconds[c] + 32'd1;
          stamp_picoseconds[c] <= wrap_sum[44:0];
        end else begin
          stamp_picoseconds[c] <= sum;
        end
      end
    end
  end

  // Engine words
  logic [SW-1:0] job_stream;
  logic [31:0]   job_seconds;
  logic [39:0]   job_time_ps;
  logic [63:0]   job_hz;
  logic [63:0]   job_dfs;
  logic [3:0]    job_flags;
  logic [31:0]   engine_word;
  logic [31:0]   stream_id;
  logic          use_previous;

  assign job_stream = {job_channel, 1'b0} | SW'(job_kind != JOB_HEADER);

  // Ready from word 1 on, since the job is set before word 0
  always_ff @(posedge clk) begin
    stream_id <= mirror_stream_id_base + 32'(job_stream);
  end

  assign use_previous = (job_kind == JOB_RESTART) & stamp_old[job_channel];
  assign job_hz = use_previous ? hz_previous[job_channel] : hz_current[job_channel];
  assign job_dfs = use_previous ? dfs_previous : dfs_current;

  always_comb begin
    if (job_kind == JOB_LOAD) begin
      job_seconds = load_seconds;
      job_time_ps = load_picoseconds;
      job_flags = {load_repeat[job_channel], load_drop[job_channel], 2'b00};
    end else begin
      job_seconds = stamp_seconds[job_channel];
      job_time_ps = stamp_picoseconds[job_channel][44:5];
      job_flags = {2'b00, restart_from_slip[job_channel], 1'b1};
    end

    case (word_index)
      4'd0: engine_word = (job_kind == JOB_HEADER) ? DATA_HEADER : CONTEXT_HEADER;
      4'd1: engine_word = stream_id;
      4'd2: engine_word = job_seconds;
      4'd3: engine_word = {24'd0, job_time_ps[39:32]};
      4'd4: engine_word = job_time_ps[31:0];
      4'd5: engine_word = CONTEXT_CIF0;
      4'd6: engine_word = job_hz[63:32];
      4'd7: engine_word = job_hz[31:0];
      4'd8: engine_word = job_dfs[63:32];
      4'd9: engine_word = job_dfs[31:0];
      default: engine_word = {28'd0, job_flags};
    endcase
  end

  // FIFO write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_valid <= 1'b0;
      fifo_write_first <= 1'b0;
      fifo_write_restart <= 1'b0;
      fifo_write_last <= 1'b0;
      fifo_write_stream <= '0;
    end else begin
      fifo_write_valid <= sample_write | (engine_write & ~job_aborted);
      if (sample_write) begin
        fifo_write_first <= 1'b0;
        fifo_write_restart <= 1'b0;
        fifo_write_last <= (write_count[sample_channel] == 5'd31);
        fifo_write_stream <= {sample_channel, 1'b0};
      end else begin
        fifo_write_first <= (word_index == 4'd0);
        fifo_write_restart <= (job_kind == JOB_RESTART);
        fifo_write_last <= word_final & (job_kind != JOB_HEADER);
        fifo_write_stream <= job_stream;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_write) begin
      fifo_write_data <= buffer_data[sample_channel][buffer_read_pointer[sample_channel]];
    end else begin
      fifo_write_data <= engine_word;
    end
  end

  // Checks, which sample the reset as a plain signal
  /* verilator lint_off SYNCASYNCNET */
  for (genvar c = 0; c < NC; c++) begin : g_check
    buffer_never_overflows : assert property (@(posedge clk) disable iff (!rst_n)
      !sample_accept[c] || buffer_level[c] != 3'd4 || sample_pop[c]);
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
