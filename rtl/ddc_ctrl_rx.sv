// Control packet receiver and master register copy
//
// We parse VITA 49.2 command packets from s_axis and apply each address-data
// pair when its data word moves. The master registers reach clk_adc as held
// values under a four-phase reload handshake, and we keep s_axis stalled while
// the clk_adc side holds its request, so the registers never change under it.
// PPS_SECONDS goes to clk_ref under a second four-phase handshake.
module ddc_ctrl_rx
  import ddc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Control stream
  input  logic [31:0]                   s_axis_tdata,
  input  logic                          s_axis_tvalid,
  input  logic                          s_axis_tlast,
  output logic                          s_axis_tready,

  // Master configuration
  output logic [3:0]                    cfg_decim_log2,
  output logic [7:0]                    cfg_fir_taps,
  output logic                          cfg_coefficient_bank,
  output logic                          cfg_segment_bank,
  output logic [4:0]                    cfg_segment_length_log2,
  output logic [4:0]                    cfg_segment_count,
  output logic [31:0]                   cfg_stream_id_base,
  output logic [15:0]                   cfg_context_interval,
  output logic [15:0]                   cfg_loop_control,
  output logic [31:0]                   cfg_ephemeris_epoch,
  output logic [48*NUM_CHANNELS-1:0]    cfg_freq_offset,
  output logic [32*NUM_CHANNELS-1:0]    cfg_carrier_factor,

  // Reload handshake
  output logic                          config_changed,
  input  logic                          config_request,
  output logic                          config_ack,

  // Run levels
  output logic [NUM_CHANNELS-1:0]       run_level,
  input  logic [NUM_CHANNELS-1:0]       run_ack,

  // Banks in use on the clk_adc side, judged while its copy is valid
  input  logic                          config_valid,
  input  logic                          coefficient_bank_active,
  input  logic                          segment_bank_active,

  // Table writes
  output logic [7:0]                    table_write_address,
  output logic [31:0]                   table_write_data,
  output logic [NUM_CHANNELS-1:0]       sine_write_enable,
  output logic                          coefficient_write_enable,
  output logic                          segment_write_enable,

  // PPS seconds handshake
  output logic [31:0]                   pps_seconds,
  output logic                          pps_seconds_request,
  input  logic                          pps_seconds_ack
);

  localparam logic [2:0] PARSE_HEADER = 3'd0;
  localparam logic [2:0] PARSE_PREAMBLE = 3'd1;
  localparam logic [2:0] PARSE_ADDRESS = 3'd2;
  localparam logic [2:0] PARSE_DATA = 3'd3;
  localparam logic [2:0] PARSE_DISCARD = 3'd4;

  localparam logic [3:0] COMMAND_PACKET_TYPE = 4'b0110;

  // Synchronisers
  logic                    config_request_sync;
  logic                    copy_valid_sync;
  logic [NUM_CHANNELS-1:0] run_ack_sync;
  logic                    coefficient_active_sync;
  logic                    segment_active_sync;
  logic                    pps_ack_sync;

  ddc_sync u_config_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (config_request),
    .q    (config_request_sync)
  );

  ddc_sync u_copy_valid_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (config_valid),
    .q    (copy_valid_sync)
  );

  ddc_sync #(.WIDTH(NUM_CHANNELS)) u_run_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (run_ack),
    .q    (run_ack_sync)
  );

  ddc_sync u_coefficient_active_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (coefficient_bank_active),
    .q    (coefficient_active_sync)
  );

  ddc_sync u_segment_active_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (segment_bank_active),
    .q    (segment_active_sync)
  );

  ddc_sync u_pps_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (pps_seconds_ack),
    .q    (pps_ack_sync)
  );

  // Ready: low for 4 cycles after reset and while a reload is requested
  logic [1:0] startup_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup_count <= '0;
      s_axis_tready <= 1'b0;
      config_ack <= 1'b0;
    end else begin
      if (startup_count != 2'd3) begin
        startup_count <= startup_count + 2'd1;
      end
      s_axis_tready <= (startup_count == 2'd3) && !config_request_sync;
      config_ack <= config_request_sync;
    end
  end

  // Packet parser
  logic [2:0]  parse_state;
  logic [1:0]  preamble_count;
  logic [15:0] register_address;
  logic        word_moves;
  logic        write_strobe;

  assign word_moves = s_axis_tvalid && s_axis_tready;
  assign write_strobe = word_moves && (parse_state == PARSE_DATA);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_state <= PARSE_HEADER;
      preamble_count <= '0;
    end else if (word_moves) begin
      if (s_axis_tlast) begin
        parse_state <= PARSE_HEADER;
      end else begin
        case (parse_state)
          PARSE_HEADER: begin
            preamble_count <= '0;
            if (s_axis_tdata[31:28] == COMMAND_PACKET_TYPE) begin
              parse_state <= PARSE_PREAMBLE;
            end else begin
              parse_state <= PARSE_DISCARD;
            end
          end
          PARSE_PREAMBLE: begin
            preamble_count <= preamble_count + 2'd1;
            if (preamble_count == 2'd2) begin
              parse_state <= PARSE_ADDRESS;
            end
          end
          PARSE_ADDRESS: parse_state <= PARSE_DATA;
          PARSE_DATA: parse_state <= PARSE_ADDRESS;
          default: parse_state <= PARSE_DISCARD;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_moves && (parse_state == PARSE_ADDRESS)) begin
      register_address <= s_axis_tdata[15:0];
    end
  end

  // Address decode
  logic write_run;
  logic write_decim;
  logic write_fir_taps;
  logic write_bank_select;
  logic write_segment_length;
  logic write_segment_count;
  logic write_pps_seconds;
  logic write_stream_id_base;
  logic write_context_interval;
  logic write_loop_control;
  logic write_epoch;
  logic [NUM_CHANNELS-1:0] write_offset_low;
  logic [NUM_CHANNELS-1:0] write_offset_high;
  logic [NUM_CHANNELS-1:0] write_carrier_factor;
  logic [NUM_CHANNELS-1:0] write_sine;
  logic write_coefficient;
  logic write_segment;
  logic write_mirrored;

  assign write_run = write_strobe && (register_address == REG_RUN);
  assign write_decim = write_strobe && (register_address == REG_DECIM_LOG2);
  assign write_fir_taps = write_strobe && (register_address == REG_FIR_TAPS);
  assign write_bank_select = write_strobe && (register_address == REG_BANK_SELECT);
  assign write_segment_length = write_strobe && (register_address == REG_SEGMENT_LENGTH);
  assign write_segment_count = write_strobe && (register_address == REG_SEGMENT_COUNT);
  assign write_pps_seconds = write_strobe && (register_address == REG_PPS_SECONDS);
  assign write_stream_id_base = write_strobe && (register_address == REG_STREAM_ID_BASE);
  assign write_context_interval = write_strobe && (register_address == REG_CONTEXT_INTERVAL);
  assign write_loop_control = write_strobe && (register_address == REG_LOOP_CONTROL);
  assign write_epoch = write_strobe && (register_address == REG_EPHEMERIS_EPOCH);
  assign write_coefficient = write_strobe && (register_address[15:8] == REG_COEFFICIENT_BASE[15:8]);
  assign write_segment = write_strobe && (register_address[15:8] == REG_SEGMENT_BASE[15:8]);

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_decode
    localparam logic [15:0] CHANNEL_BASE = REG_CHANNEL_BASE + 16'(16 * c);
    localparam logic [15:0] SINE_BASE = REG_SINE_TABLE_BASE + 16'(256 * c);

    assign write_offset_low[c] = write_strobe && (register_address == CHANNEL_BASE);
    assign write_offset_high[c] = write_strobe && (register_address == CHANNEL_BASE + 16'd1);
    assign write_carrier_factor[c] = write_strobe && (register_address == CHANNEL_BASE + 16'd2);
    assign write_sine[c] = write_strobe && (register_address[15:8] == SINE_BASE[15:8]);
  end

  assign write_mirrored = write_decim
                       || write_fir_taps
                       || write_bank_select
                       || write_segment_length
                       || write_segment_count
                       || write_stream_id_base
                       || write_context_interval
                       || write_loop_control
                       || write_epoch
                       || (|write_offset_low)
                       || (|write_offset_high)
                       || (|write_carrier_factor);

  // Shared registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_level <= '0;
      cfg_decim_log2 <= 4'd4;
      cfg_fir_taps <= 8'd1;
      cfg_coefficient_bank <= 1'b0;
      cfg_segment_bank <= 1'b0;
      cfg_segment_length_log2 <= 5'd16;
      cfg_segment_count <= 5'd1;
      cfg_stream_id_base <= '0;
      cfg_context_interval <= '0;
      cfg_loop_control <= '0;
      cfg_ephemeris_epoch <= '0;
    end else begin
      if (write_run) begin
        run_level <= s_axis_tdata[NUM_CHANNELS-1:0];
      end
      if (write_decim) begin
        cfg_decim_log2 <= s_axis_tdata[3:0];
      end
      if (write_fir_taps) begin
        cfg_fir_taps <= s_axis_tdata[7:0];
      end
      if (write_bank_select) begin
        cfg_coefficient_bank <= s_axis_tdata[0];
        cfg_segment_bank <= s_axis_tdata[1];
      end
      if (write_segment_length) begin
        cfg_segment_length_log2 <= s_axis_tdata[4:0];
      end
      if (write_segment_count) begin
        cfg_segment_count <= s_axis_tdata[4:0];
      end
      if (write_stream_id_base) begin
        cfg_stream_id_base <= s_axis_tdata;
      end
      if (write_context_interval) begin
        cfg_context_interval <= s_axis_tdata[15:0];
      end
      if (write_loop_control) begin
        cfg_loop_control <= s_axis_tdata[15:0];
      end
      if (write_epoch) begin
        cfg_ephemeris_epoch <= s_axis_tdata;
      end
    end
  end

  // Channel registers
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    logic [47:0] freq_offset;
    logic [31:0] carrier_factor;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        freq_offset <= '0;
        carrier_factor <= '0;
      end else begin
        if (write_offset_low[c]) begin
          freq_offset[31:0] <= s_axis_tdata;
        end
        if (write_offset_high[c]) begin
          freq_offset[47:32] <= s_axis_tdata[15:0];
        end
        if (write_carrier_factor[c]) begin
          carrier_factor <= s_axis_tdata;
        end
      end
    end

    assign cfg_freq_offset[48*c +: 48] = freq_offset;
    assign cfg_carrier_factor[32*c +: 32] = carrier_factor;
  end

  // Reload request: a pkt reset also counts as a change, so the clk_adc copy
  // picks up the reset values and never keeps a capture torn by the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_changed <= 1'b1;
    end else if (config_request_sync) begin
      config_changed <= 1'b0;
    end else if (write_mirrored) begin
      config_changed <= 1'b1;
    end
  end

  // Banks of the clk_adc copy. While the copy is invalid the clk_adc side
  // uses no bank, so only the selected banks are busy. Once it is valid, the
  // banks handed over in the last reload are busy at once. The banks that
  // clk_adc reports count three cycles later, because it takes the copy's
  // banks one clk_adc cycle after the copy turns valid, and their crossing can
  // be a period slower and resolve a cycle later than that of the valid.
  logic       copy_coefficient_bank;
  logic       copy_segment_bank;
  logic [2:0] copy_valid_history;
  logic       report_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_coefficient_bank <= 1'b0;
      copy_segment_bank <= 1'b0;
      copy_valid_history <= '0;
    end else begin
      copy_valid_history <= {copy_valid_history[1:0], copy_valid_sync};

      // Last cycle of the acknowledge, after the capture
      if (config_ack && !config_request_sync) begin
        copy_coefficient_bank <= cfg_coefficient_bank;
        copy_segment_bank <= cfg_segment_bank;
      end
    end
  end

  // After a packet reset the reports count only after five cycles. No write
  // can land before that, since ready is low for four cycles and a packet
  // needs five words ahead of its first data word.
  assign report_valid = copy_valid_sync && copy_valid_history[2];

  // Table writes
  logic [NUM_CHANNELS-1:0] channel_stopped;
  logic                    coefficient_bank_idle;
  logic                    segment_bank_idle;

  assign channel_stopped = ~run_level & ~run_ack_sync;
  assign coefficient_bank_idle = (register_address[7] != cfg_coefficient_bank)
                              && !(copy_valid_sync && register_address[7] == copy_coefficient_bank)
                              && !(report_valid && register_address[7] == coefficient_active_sync);
  assign segment_bank_idle = (register_address[7] != cfg_segment_bank)
                          && !(copy_valid_sync && register_address[7] == copy_segment_bank)
                          && !(report_valid && register_address[7] == segment_active_sync);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_write_enable <= '0;
      coefficient_write_enable <= 1'b0;
      segment_write_enable <= 1'b0;
    end else begin
      sine_write_enable <= write_sine & channel_stopped;
      coefficient_write_enable <= write_coefficient && coefficient_bank_idle;
      segment_write_enable <= write_segment && segment_bank_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (write_strobe) begin
      table_write_address <= register_address[7:0];
      table_write_data <= s_axis_tdata;
    end
  end

  // PPS seconds: a write during a handshake waits for the next one
  logic        pps_pending;
  logic [31:0] pps_pending_seconds;

  always_ff @(posedge clk) begin
    if (write_pps_seconds) begin
      pps_pending_seconds <= s_axis_tdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_pending <= 1'b0;
      pps_seconds_request <= 1'b0;
    end else begin
      if (pps_seconds_request && pps_ack_sync) begin
        pps_seconds_request <= 1'b0;
      end else if (!pps_seconds_request && !pps_ack_sync && pps_pending) begin
        pps_seconds_request <= 1'b1;
      end

      if (write_pps_seconds) begin
        pps_pending <= 1'b1;
      end else if (!pps_seconds_request && !pps_ack_sync) begin
        pps_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!pps_seconds_request && !pps_ack_sync && pps_pending) begin
      pps_seconds <= pps_pending_seconds;
    end
  end

endmodule
