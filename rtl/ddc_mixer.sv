// Complex mixer. The ADC samples wait in a delay line for the NCO's sine and
// cosine of the same sample. Each of the four 16 x 17 products is split at
// bit 8 of the NCO word into two partial products in the first stage, and the
// second stage adds them with the rounding constant.
module ddc_mixer
  import ddc_pkg::*;
#(
  parameter int SAMPLE_DELAY = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   restart,
  input  logic [15:0]            adc_sample_i,
  input  logic [15:0]            adc_sample_q,
  input  logic                   nco_valid,
  input  logic [16:0]            nco_sin,
  input  logic [16:0]            nco_cos,
  output logic                   mixer_valid,
  output logic [MIXER_WIDTH-1:0] mixer_i,
  output logic [MIXER_WIDTH-1:0] mixer_q
);

  // Valids, cleared so that no sample from before the restart gets through
  logic product_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      mixer_valid <= 1'b0;
    end else if (restart) begin
      product_valid <= 1'b0;
      mixer_valid <= 1'b0;
    end else begin
      product_valid <= nco_valid;
      mixer_valid <= product_valid;
    end
  end

  // Sample delay line, matched to the NCO latency
  logic [SAMPLE_DELAY-1:0][31:0] sample_delay;

  always_ff @(posedge clk) begin
    sample_delay <= {sample_delay[SAMPLE_DELAY-2:0], adc_sample_q, adc_sample_i};
  end

  // Partial products
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [8:0]  sin_high;
  logic signed [8:0]  sin_low;
  logic signed [8:0]  cos_high;
  logic signed [8:0]  cos_low;

  assign sample_i = sample_delay[SAMPLE_DELAY-1][15:0];
  assign sample_q = sample_delay[SAMPLE_DELAY-1][31:16];
  assign sin_high = nco_sin[16:8];
  assign sin_low = {1'b0, nco_sin[7:0]};
  assign cos_high = nco_cos[16:8];
  assign cos_low = {1'b0, nco_cos[7:0]};

  logic signed [24:0] i_cos_high;
  logic signed [23:0] i_cos_low;
  logic signed [24:0] q_sin_high;
  logic signed [23:0] q_sin_low;
  logic signed [24:0] q_cos_high;
  logic signed [23:0] q_cos_low;
  logic signed [24:0] i_sin_high;
  logic signed [23:0] i_sin_low;

  always_ff @(posedge clk) begin
    i_cos_high <= sample_i * cos_high;
    i_cos_low <= sample_i * cos_low;
    q_sin_high <= sample_q * sin_high;
    q_sin_low <= sample_q * sin_low;
    q_cos_high <= sample_q * cos_high;
    q_cos_low <= sample_q * cos_low;
    i_sin_high <= sample_i * sin_high;
    i_sin_low <= sample_i * sin_low;
  end

  // Sums: mI = (I cos + Q sin + 2^14) >>> 15, mQ = (Q cos - I sin + 2^14) >>> 15.
  // The subtrahend is inverted and its two ones go into the constant.
  localparam int SUM_WIDTH = 34;
  localparam logic [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(1 << 14);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_WIDTH-1:0] sum_i;
  logic [SUM_WIDTH-1:0] sum_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_i = (SUM_WIDTH'(i_cos_high) << 8) + SUM_WIDTH'(i_cos_low)
                 + (SUM_WIDTH'(q_sin_high) << 8) + SUM_WIDTH'(q_sin_low)
                 + ROUNDING;
  assign sum_q = (SUM_WIDTH'(q_cos_high) << 8) + SUM_WIDTH'(q_cos_low)
                 + ~(SUM_WIDTH'(i_sin_high) << 8) + ~SUM_WIDTH'(i_sin_low)
                 + ROUNDING + SUM_WIDTH'(2);

  always_ff @(posedge clk) begin
    mixer_i <= sum_i[32:15];
    mixer_q <= sum_q[32:15];
  end

endmodule
