// Reference time in clk_ref
//
// The time steps by 100,000 ps at every clk_ref edge and restarts the second
// at a PPS, taking the seconds written to PPS_SECONDS since the last PPS if
// there are any. Every update also steps a 3-bit tick number, held in binary
// beside the time (ref_tick) and in Gray code for the clk_adc synchroniser
// (tick_gray), so that clk_adc can tell which tick a captured time belongs to.
module ddc_timebase_ref
  import ddc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ref_pps,

  // PPS seconds handshake
  input  logic [31:0] pps_seconds,
  input  logic        pps_seconds_request,
  output logic        pps_seconds_ack,

  // Time of the edge that began this cycle
  output logic [31:0] ref_seconds,
  output logic [39:0] ref_picoseconds,
  output logic [2:0]  ref_tick,
  output logic [2:0]  tick_gray
);

  localparam logic [39:0] TICK_PS = 40'(REF_TICK_PS);
  localparam logic [39:0] LAST_TICK_PS = 40'(PS_PER_SECOND - REF_TICK_PS);

  // PPS seconds capture: the acknowledge is the synchronised request itself
  // and the value is taken one edge later, so the sender must hold
  // pps_seconds until it sees the acknowledge fall (ddc_ctrl_rx does)
  logic request_sync;
  logic request_seen;
  logic pending_valid;
  logic [31:0] pending_seconds;
  logic capture;

  ddc_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (pps_seconds_request),
    .q    (request_sync)
  );

  assign pps_seconds_ack = request_sync;
  assign capture = request_sync && !request_seen;

  always_ff @(posedge clk) begin
    if (capture) begin
      pending_seconds <= pps_seconds;
    end
  end

  // Tick number
  logic [2:0] tick_next;

  assign tick_next = ref_tick + 3'd1;

  // PPS edge: the last sample resets to 1 so that a PPS already high at
  // reset release is not taken as an edge
  logic pps_last;
  logic pps_edge;

  assign pps_edge = ref_pps && !pps_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      pending_valid <= 1'b0;
      pps_last <= 1'b1;
      ref_tick <= '0;
      tick_gray <= '0;
      ref_seconds <= '0;
      ref_picoseconds <= '0;
    end else begin
      request_seen <= request_sync;
      pps_last <= ref_pps;
      ref_tick <= tick_next;
      tick_gray <= tick_next ^ (tick_next >> 1);

      if (capture) begin
        pending_valid <= 1'b1;
      end else if (pps_edge) begin
        pending_valid <= 1'b0;
      end

      if (pps_edge) begin
        ref_picoseconds <= '0;
        if (pending_valid) begin
          ref_seconds <= pending_seconds;
        end else begin
          ref_seconds <= ref_seconds + 32'd1;
        end
      end else if (ref_picoseconds >= LAST_TICK_PS) begin
        ref_picoseconds <= '0;
        ref_seconds <= ref_seconds + 32'd1;
      end else begin
        ref_picoseconds <= ref_picoseconds + TICK_PS;
      end
    end
  end

endmodule
