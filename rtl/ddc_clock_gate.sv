// Channel root clock gate, forced open in scan
module ddc_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK (clk_in),
    .GATE(enable),
    .SCE (test_enable),
    .GCLK(clk_out)
  );

endmodule
