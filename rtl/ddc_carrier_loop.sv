// Residual carrier loop on the beacon channel's resampler outputs. A cross
// product of consecutive outputs gives the frequency error and the sign of I
// the phase error, and the two drive the NCO's frequency and phase trims. The
// loop is a fixed pipeline that accepts an output every cycle, so a repeat
// right behind its original is simply the next output. The frequency trim
// accumulates in two halves, the upper one a cycle behind and realigned.
module ddc_carrier_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 3:1 are reserved
  input  logic [15:0] loop_control,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        sample_valid,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  output logic [47:0] frequency_trim,
  output logic [47:0] phase_trim
);

  localparam int TRIM_LATENCY_LIMIT = 24;

  logic       loop_enable;
  logic [3:0] gain_frequency;
  logic [3:0] gain_phase;
  logic [3:0] gain_integral;

  assign loop_enable = loop_control[0];
  assign gain_frequency = loop_control[7:4];
  assign gain_phase = loop_control[11:8];
  assign gain_integral = loop_control[15:12];

  // Stage valids, stage n is n cycles behind the input
  logic [8:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (restart) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], sample_valid};
    end
  end

  // Current and previous output, the previous one is zero after a restart
  logic signed [15:0] current_i;
  logic signed [15:0] current_q;
  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_i <= '0;
      current_q <= '0;
    end else if (restart) begin
      current_i <= '0;
      current_q <= '0;
    end else if (sample_valid) begin
      current_i <= sample_i;
      current_q <= sample_q;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      previous_i <= current_i;
      previous_q <= current_q;
    end
  end

  // Cross products, one partial product for each nibble of the current
  // output (stage 1)
  logic signed [20:0] cross_a_0;
  logic signed [20:0] cross_a_1;
  logic signed [20:0] cross_a_2;
  logic signed [19:0] cross_a_3;
  logic signed [20:0] cross_b_0;
  logic signed [20:0] cross_b_1;
  logic signed [20:0] cross_b_2;
  logic signed [19:0] cross_b_3;
  logic signed [15:0] phase_error_1;

  always_ff @(posedge clk) begin
    cross_a_0 <= previous_i * $signed({1'b0, current_q[3:0]});
    cross_a_1 <= previous_i * $signed({1'b0, current_q[7:4]});
    cross_a_2 <= previous_i * $signed({1'b0, current_q[11:8]});
    cross_a_3 <= previous_i * $signed(current_q[15:12]);
    cross_b_0 <= previous_q * $signed({1'b0, current_i[3:0]});
    cross_b_1 <= previous_q * $signed({1'b0, current_i[7:4]});
    cross_b_2 <= previous_q * $signed({1'b0, current_i[11:8]});
    cross_b_3 <= previous_q * $signed(current_i[15:12]);
    if (!current_i[15]) begin
      phase_error_1 <= current_q;
    end else if (current_q == 16'sh8000) begin
      phase_error_1 <= 16'sh7fff;
    end else begin
      phase_error_1 <= -current_q;
    end
  end

  // Cross products (stage 2) and their difference (stage 3)
  logic signed [31:0] cross_a;
  logic signed [31:0] cross_b;
  logic signed [32:0] cross_difference;
  logic signed [15:0] phase_error_2;
  logic signed [15:0] phase_error_3;

  always_ff @(posedge clk) begin
    cross_a <= 32'(cross_a_0) + (32'(cross_a_1) <<< 4) + (32'(cross_a_2) <<< 8) + (32'(cross_a_3) <<< 12);
    cross_b <= 32'(cross_b_0) + (32'(cross_b_1) <<< 4) + (32'(cross_b_2) <<< 8) + (32'(cross_b_3) <<< 12);
    phase_error_2 <= phase_error_1;
    cross_difference <= 33'(cross_a) - 33'(cross_b);
    phase_error_3 <= phase_error_2;
  end

  // Frequency error (stage 4)
  /* verilator lint_off UNUSEDSIGNAL */
  // The discarded fraction of the shift
  logic signed [32:0] difference_shifted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] frequency_error;
  logic signed [15:0] phase_error_4;

  assign difference_shifted = cross_difference >>> 15;

  always_ff @(posedge clk) begin
    if (difference_shifted > 33'sd32767) begin
      frequency_error <= 16'sh7fff;
    end else if (difference_shifted < -33'sd32768) begin
      frequency_error <= 16'sh8000;
    end else begin
      frequency_error <= difference_shifted[15:0];
    end
    phase_error_4 <= phase_error_3;
  end

  // Gain shifts (stage 5)
  logic [47:0] frequency_term;
  logic [47:0] integral_term;
  logic [47:0] phase_term;

  always_ff @(posedge clk) begin
    frequency_term <= (48'(frequency_error) << 9) << (4'd15 - gain_frequency);
    integral_term <= (48'(phase_error_4) << 9) << (4'd15 - gain_integral);
    phase_term <= (48'(phase_error_4) << 17) << (4'd15 - gain_phase);
  end

  // Frequency trim, lower half (stage 6) and upper half (stage 7)
  logic [23:0] trim_low;
  logic [1:0]  trim_carry;
  logic [23:0] frequency_term_high;
  logic [23:0] integral_term_high;
  logic [47:0] phase_term_6;

  always_ff @(posedge clk) begin
    frequency_term_high <= frequency_term[47:24];
    integral_term_high <= integral_term[47:24];
    phase_term_6 <= phase_term;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trim_low <= '0;
      trim_carry <= '0;
    end else if (restart || !loop_enable) begin
      trim_low <= '0;
      trim_carry <= '0;
    end else if (stage_valid[6]) begin
      {trim_carry, trim_low} <= 26'(trim_low) + 26'(frequency_term[23:0]) + 26'(integral_term[23:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency_trim <= '0;
      phase_trim <= '0;
    end else if (restart || !loop_enable) begin
      frequency_trim <= '0;
      phase_trim <= '0;
    end else if (stage_valid[7]) begin
      frequency_trim[47:24] <= frequency_trim[47:24] + frequency_term_high + integral_term_high + 24'(trim_carry);
      frequency_trim[23:0] <= trim_low;
      phase_trim <= phase_term_6;
    end
  end

  // Latency check: the trims change at stage 8 and the NCO registers them
  // once more, so the age of the newest input must stay below the limit here.
  logic [4:0] trim_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trim_age <= '0;
    end else if (sample_valid) begin
      trim_age <= 5'd1;
    end else if (trim_age != 5'd0 && trim_age != 5'h1f) begin
      trim_age <= trim_age + 5'd1;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  trim_latency : assert property (
    @(posedge clk) disable iff (!rst_n) !stage_valid[8] || (trim_age < 5'(TRIM_LATENCY_LIMIT))
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
