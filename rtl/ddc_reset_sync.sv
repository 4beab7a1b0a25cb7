// Reset synchroniser: asynchronous assertion, synchronous release
module ddc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // Scan shift must never fire an internal reset, so the port takes over
  assign rst_out_n = test_mode ? rst_in_n : stage_2;

endmodule
