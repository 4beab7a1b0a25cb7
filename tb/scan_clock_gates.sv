// Scan clock gates of sky130_fd_sc_hd: the liberty gives them no function, so read_liberty
// makes no model of them
module scan_clock_gate (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module sky130_fd_sc_hd__sdlclkp_1 (input logic CLK, GATE, SCE, output logic GCLK);
  scan_clock_gate u_gate (.*);
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input logic CLK, GATE, SCE, output logic GCLK);
  scan_clock_gate u_gate (.*);
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input logic CLK, GATE, SCE, output logic GCLK);
  scan_clock_gate u_gate (.*);
endmodule
