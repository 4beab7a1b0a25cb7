// Spectrum monitor bus: two register stages, placed mid-block
module ddc_monitor_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [143:0] mon_in,
  output logic [143:0] mon_out
);

  logic [143:0] stage_1;
  logic [143:0] stage_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= '0;
      stage_2 <= '0;
    end else begin
      stage_1 <= mon_in;
      stage_2 <= stage_1;
    end
  end

  assign mon_out = stage_2;

endmodule
