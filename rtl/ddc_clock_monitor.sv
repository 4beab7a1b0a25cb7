// clk_adc loss monitor
//
// clk_adc advances a 3-bit Gray activity count every 8 cycles (97.66 ns), so
// while it runs the count moves between any two clk_ref samples 100 ns apart.
// clk_ref flags a loss after 4 consecutive samples without a move and releases
// the hold after a move in each of 16 consecutive samples. The divider is
// reset only by the clk_adc port reset, so it keeps running while the hold
// keeps the rest of the clk_adc domain in reset.
module ddc_clock_monitor (
  input  logic clk_adc,
  input  logic rst_adc_port_n,
  input  logic clk_ref,
  input  logic rst_ref_n,
  output logic loss_hold
);

  localparam int LOSS_SAMPLES = 4;
  localparam int RELEASE_SAMPLES = 16;

  // Activity count in clk_adc
  logic [2:0] prescale;
  logic [2:0] activity_gray;
  logic [2:0] activity_binary;
  logic [2:0] binary_next;

  assign activity_binary = {activity_gray[2],
                            activity_gray[2] ^ activity_gray[1],
                            activity_gray[2] ^ activity_gray[1] ^ activity_gray[0]};
  assign binary_next = activity_binary + 3'd1;

  always_ff @(posedge clk_adc or negedge rst_adc_port_n) begin
    if (!rst_adc_port_n) begin
      prescale <= '0;
      activity_gray <= '0;
    end else begin
      prescale <= prescale + 3'd1;
      if (prescale == 3'd7) begin
        activity_gray <= binary_next ^ (binary_next >> 1);
      end
    end
  end

  // Movement seen from clk_ref
  logic [2:0] activity_sync;
  logic [2:0] activity_last;
  logic [1:0] settle_count;
  logic       moved;

  ddc_sync #(.WIDTH(3)) u_activity_sync (
    .clk  (clk_ref),
    .rst_n(rst_ref_n),
    .d    (activity_gray),
    .q    (activity_sync)
  );

  assign moved = activity_sync != activity_last;

  // The first compare waits until the synchroniser and the last sample both
  // hold real samples, so the reset values never count as a move
  logic [2:0] still_count;
  logic [4:0] moving_count;

  always_ff @(posedge clk_ref or negedge rst_ref_n) begin
    if (!rst_ref_n) begin
      activity_last <= '0;
      settle_count <= '0;
      still_count <= '0;
      moving_count <= '0;
      loss_hold <= 1'b1;
    end else begin
      activity_last <= activity_sync;
      if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end else if (moved) begin
        still_count <= '0;
        if (moving_count == 5'(RELEASE_SAMPLES - 1)) begin
          loss_hold <= 1'b0;
        end else begin
          moving_count <= moving_count + 5'd1;
        end
      end else begin
        moving_count <= '0;
        if (still_count == 3'(LOSS_SAMPLES - 1)) begin
          loss_hold <= 1'b1;
        end else begin
          still_count <= still_count + 3'd1;
        end
      end
    end
  end

endmodule
