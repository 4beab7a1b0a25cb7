// 512x32 SRAM: port 0 writes, port 1 reads with the output registered
module ddc_sram_512x32 (
  input  logic        clk0,
  input  logic        write_enable,
  input  logic [3:0]  write_mask,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        clk1,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (clk0),
    .csb0  (~write_enable),
    .web0  (~write_enable),
    .wmask0(write_mask),
    .addr0 (write_address),
    .din0  (write_data),
    .dout0 (macro_dout0),
    .clk1  (clk1),
    .csb1  (~read_enable),
    .addr1 (read_address),
    .dout1 (macro_dout1)
  );

  // Read data comes after the falling edge, so it is registered here first
  always_ff @(posedge clk1) begin
    read_data <= macro_dout1;
  end

endmodule
