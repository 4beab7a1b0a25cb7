// clk_adc copy of the master registers
//
// We reload the whole copy in one four-phase handshake with ddc_ctrl_rx: once
// at once after every reset, and again whenever the synchronised change flag
// is high. The master holds its registers while it acknowledges, so we capture
// them in the cycle the synchronised acknowledge is first seen, clamping the
// fields the specification limits.
module ddc_config_mirror
  import ddc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Master registers, held while config_ack is high
  input  logic [3:0]                    cfg_decim_log2,
  input  logic [7:0]                    cfg_fir_taps,
  input  logic                          cfg_coefficient_bank,
  input  logic                          cfg_segment_bank,
  input  logic [4:0]                    cfg_segment_length_log2,
  input  logic [4:0]                    cfg_segment_count,
  input  logic [31:0]                   cfg_stream_id_base,
  input  logic [15:0]                   cfg_context_interval,
  input  logic [15:0]                   cfg_loop_control,
  input  logic [31:0]                   cfg_ephemeris_epoch,
  input  logic [48*NUM_CHANNELS-1:0]    cfg_freq_offset,
  input  logic [32*NUM_CHANNELS-1:0]    cfg_carrier_factor,

  // Reload handshake
  input  logic                          config_changed,
  input  logic                          config_ack,
  output logic                          config_request,

  // Copy
  output logic [3:0]                    mirror_decim_log2,
  output logic [7:0]                    mirror_fir_taps,
  output logic                          mirror_coefficient_bank,
  output logic                          mirror_segment_bank,
  output logic [4:0]                    mirror_segment_length_log2,
  output logic [4:0]                    mirror_segment_count,
  output logic [31:0]                   mirror_stream_id_base,
  output logic [15:0]                   mirror_context_interval,
  output logic [15:0]                   mirror_loop_control,
  output logic [31:0]                   mirror_ephemeris_epoch,
  output logic [48*NUM_CHANNELS-1:0]    mirror_freq_offset,
  output logic [32*NUM_CHANNELS-1:0]    mirror_carrier_factor,
  output logic                          config_valid,
  output logic                          config_updated
);

  localparam logic [1:0] RELOAD_IDLE = 2'd0;
  localparam logic [1:0] RELOAD_REQUEST = 2'd1;
  localparam logic [1:0] RELOAD_RELEASE = 2'd2;

  // Synchronisers
  logic changed_sync;
  logic ack_sync;

  ddc_sync u_changed_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (config_changed),
    .q    (changed_sync)
  );

  ddc_sync u_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (config_ack),
    .q    (ack_sync)
  );

  // Clamps
  logic [3:0] decim_clamped;
  logic [7:0] taps_limit;
  logic [7:0] taps_clamped;
  logic [4:0] count_clamped;

  always_comb begin
    if (cfg_decim_log2 < 4'(DECIM_LOG2_MIN)) begin
      decim_clamped = 4'(DECIM_LOG2_MIN);
    end else if (cfg_decim_log2 > 4'(DECIM_LOG2_MAX)) begin
      decim_clamped = 4'(DECIM_LOG2_MAX);
    end else begin
      decim_clamped = cfg_decim_log2;
    end

    case (decim_clamped)
      4'd4: taps_limit = 8'd16;
      4'd5: taps_limit = 8'd32;
      4'd6: taps_limit = 8'd64;
      default: taps_limit = 8'(FIR_TAPS_MAX);
    endcase

    if (cfg_fir_taps == 8'd0) begin
      taps_clamped = 8'd1;
    end else if (cfg_fir_taps > taps_limit) begin
      taps_clamped = taps_limit;
    end else begin
      taps_clamped = cfg_fir_taps;
    end

    if (cfg_segment_count == 5'd0) begin
      count_clamped = 5'd1;
    end else if (cfg_segment_count > 5'd16) begin
      count_clamped = 5'd16;
    end else begin
      count_clamped = cfg_segment_count;
    end
  end

  // Handshake
  logic [1:0] reload_state;
  logic       first_reload;
  logic       capture;

  assign capture = (reload_state == RELOAD_REQUEST) && ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_state <= RELOAD_IDLE;
      first_reload <= 1'b1;
      config_request <= 1'b0;
      config_valid <= 1'b0;
      config_updated <= 1'b0;
    end else begin
      config_updated <= capture;
      case (reload_state)
        RELOAD_IDLE: begin
          if ((first_reload || changed_sync) && !ack_sync) begin
            config_request <= 1'b1;
            reload_state <= RELOAD_REQUEST;
          end
        end
        RELOAD_REQUEST: begin
          if (ack_sync) begin
            config_request <= 1'b0;
            first_reload <= 1'b0;
            config_valid <= 1'b1;
            reload_state <= RELOAD_RELEASE;
          end
        end
        default: begin
          if (!ack_sync) begin
            reload_state <= RELOAD_IDLE;
          end
        end
      endcase
    end
  end

  // Copy registers, changed only by a capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mirror_decim_log2 <= 4'd4;
      mirror_fir_taps <= 8'd1;
      mirror_coefficient_bank <= 1'b0;
      mirror_segment_bank <= 1'b0;
      mirror_segment_length_log2 <= 5'd16;
      mirror_segment_count <= 5'd1;
      mirror_stream_id_base <= '0;
      mirror_context_interval <= '0;
      mirror_loop_control <= '0;
      mirror_ephemeris_epoch <= '0;
      mirror_freq_offset <= '0;
      mirror_carrier_factor <= '0;
    end else if (capture) begin
      mirror_decim_log2 <= decim_clamped;
      mirror_fir_taps <= taps_clamped;
      mirror_coefficient_bank <= cfg_coefficient_bank;
      mirror_segment_bank <= cfg_segment_bank;
      mirror_segment_length_log2 <= cfg_segment_length_log2;
      mirror_segment_count <= count_clamped;
      mirror_stream_id_base <= cfg_stream_id_base;
      mirror_context_interval <= cfg_context_interval;
      mirror_loop_control <= cfg_loop_control;
      mirror_ephemeris_epoch <= cfg_ephemeris_epoch;
      mirror_freq_offset <= cfg_freq_offset;
      mirror_carrier_factor <= cfg_carrier_factor;
    end
  end

endmodule
