// Domain root clock mux: clk_scan in test mode
module ddc_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  sky130_fd_sc_hd__mux2_4 u_cell (
    .A0(clk_func),
    .A1(clk_scan),
    .S (test_mode),
    .X (clk_out)
  );

endmodule
