// Chirped NCO. The phase and frequency accumulators are carry-pipelined as
// 24 + 24 bits, the upper halves one cycle behind the lower ones. The phase
// plus the phase trim addresses the quarter-wave table, a first-order
// correction from the next ten phase bits is added to the table word, and the
// quadrant then swaps and negates the pair.
module ddc_nco
  import ddc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   restart,
  input  logic                   load,
  input  logic [PHASE_WIDTH-1:0] load_frequency,
  input  logic [PHASE_WIDTH-1:0] load_rate,
  input  logic [PHASE_WIDTH-1:0] frequency_trim,
  input  logic [PHASE_WIDTH-1:0] phase_trim,
  input  logic                   clk_pkt,
  input  logic                   sine_write_enable,
  input  logic [7:0]             table_write_address,
  input  logic [31:0]            table_write_data,
  output logic                   nco_valid,
  output logic [16:0]            nco_sin,
  output logic [16:0]            nco_cos
);

  // Valid samples since the restart, stage n is n cycles behind the input
  logic       running;
  logic [5:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      stage_valid <= '0;
    end else if (restart) begin
      running <= 1'b1;
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], running};
    end
  end

  assign nco_valid = stage_valid[5];

  // The upper halves take a load or a restart one cycle late
  logic load_any;
  logic load_high;
  logic restart_high;

  assign load_any = load | restart;

  // A restart comes in a load cycle
  /* verilator lint_off SYNCASYNCNET */
  restart_with_load : assert property (@(posedge clk) disable iff (!rst_n)
    !restart || load);
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_high <= 1'b0;
      restart_high <= 1'b0;
    end else begin
      load_high <= load_any;
      restart_high <= restart;
    end
  end

  // Frequency accumulator
  logic [23:0] frequency_low;
  logic [23:0] frequency_high;
  logic [23:0] frequency_pending;
  logic        frequency_carry;
  logic [PHASE_WIDTH-1:0] rate;
  logic [24:0] frequency_low_sum;

  assign frequency_low_sum = {1'b0, frequency_low} + {1'b0, rate[23:0]};

  always_ff @(posedge clk) begin
    if (load_any) begin
      frequency_low <= load_frequency[23:0];
      frequency_pending <= load_frequency[47:24];
      rate <= load_rate;
    end else begin
      frequency_low <= frequency_low_sum[23:0];
    end
    frequency_carry <= frequency_low_sum[24];

    if (load_high) begin
      frequency_high <= frequency_pending;
    end else begin
      frequency_high <= frequency_high + rate[47:24] + 24'(frequency_carry);
    end
  end

  // Phase accumulator with the frequency trim
  logic [23:0] phase_low;
  logic [23:0] phase_high;
  logic [1:0]  phase_carry;
  logic [23:0] frequency_trim_high;
  logic [25:0] phase_low_sum;

  assign phase_low_sum = 26'(phase_low) + 26'(frequency_low) + 26'(frequency_trim[23:0]);

  always_ff @(posedge clk) begin
    if (restart) begin
      phase_low <= '0;
    end else begin
      phase_low <= phase_low_sum[23:0];
    end
    phase_carry <= phase_low_sum[25:24];
    frequency_trim_high <= frequency_trim[47:24];

    if (restart_high) begin
      phase_high <= '0;
    end else begin
      phase_high <= phase_high + frequency_high + frequency_trim_high + 24'(phase_carry);
    end
  end

  // Angle with the phase trim: theta[47:28] is the upper sum's [23:4]
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the lower sum's carry and theta[47:28] are used
  logic [24:0] angle_low_sum;
  logic [23:0] angle_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        angle_carry;
  logic [23:0] phase_trim_high;

  assign angle_low_sum = {1'b0, phase_low} + {1'b0, phase_trim[23:0]};
  assign angle_high = phase_high + phase_trim_high + 24'(angle_carry);

  always_ff @(posedge clk) begin
    angle_carry <= angle_low_sum[24];
    phase_trim_high <= phase_trim[47:24];
  end

  // Quarter-wave table, written from clk_pkt while the channel is stopped
  logic [31:0] table_word;

  ddc_sram_256x32 u_sine_table (
    .clk0         (clk_pkt),
    .write_enable (sine_write_enable),
    .write_mask   (4'hf),
    .write_address(table_write_address),
    .write_data   (table_write_data),
    .clk1         (clk),
    .read_enable  (1'b1),
    .read_address (angle_high[21:14]),
    .read_data    (table_word)
  );

  // Correction e = (d * 3217) >> 9, ready with the table word
  logic [9:0]  fraction;
  logic [12:0] correction;
  logic [1:0]  quadrant_1;
  logic [1:0]  quadrant_2;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] correction_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign correction_product = 22'(fraction) * 22'd3217;

  always_ff @(posedge clk) begin
    fraction <= angle_high[13:4];
    quadrant_1 <= angle_high[23:22];
    correction <= correction_product[21:9];
    quadrant_2 <= quadrant_1;
  end

  // Partial products of the table word and e, split at e[6]
  logic signed [15:0] table_cos;
  logic signed [15:0] table_sin;
  logic signed [7:0]  correction_high;
  logic signed [6:0]  correction_low;

  assign table_cos = table_word[31:16];
  assign table_sin = table_word[15:0];
  assign correction_high = {1'b0, correction[12:6]};
  assign correction_low = {1'b0, correction[5:0]};

  logic signed [15:0] base_cos;
  logic signed [15:0] base_sin;
  logic signed [22:0] cos_by_high;
  logic signed [21:0] cos_by_low;
  logic signed [22:0] sin_by_high;
  logic signed [21:0] sin_by_low;
  logic [1:0]         quadrant_3;

  always_ff @(posedge clk) begin
    base_cos <= table_cos;
    base_sin <= table_sin;
    cos_by_high <= 23'(table_cos * correction_high);
    cos_by_low <= 22'(table_cos * correction_low);
    sin_by_high <= 23'(table_sin * correction_high);
    sin_by_low <= 22'(table_sin * correction_low);
    quadrant_3 <= quadrant_2;
  end

  // s1 = Sk + (Ck e >>> 20) and c1 = Ck - (Sk e >>> 20). The subtracted
  // product is inverted, so its two ones and the 2^20 - 1 that keeps the
  // floor go into the constant.
  localparam int SUM_WIDTH = 38;
  localparam logic [SUM_WIDTH-1:0] C1_CONSTANT = SUM_WIDTH'((1 << 20) + 1);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_WIDTH-1:0] s1_total;
  logic [SUM_WIDTH-1:0] c1_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0]   s1;
  logic signed [16:0]   c1;
  logic [1:0]           quadrant_4;

  assign s1_total = (SUM_WIDTH'(base_sin) << 20)
                    + (SUM_WIDTH'(cos_by_high) << 6)
                    + SUM_WIDTH'(cos_by_low);
  assign c1_total = (SUM_WIDTH'(base_cos) << 20)
                    + ~(SUM_WIDTH'(sin_by_high) << 6)
                    + ~SUM_WIDTH'(sin_by_low)
                    + C1_CONSTANT;

  always_ff @(posedge clk) begin
    s1 <= s1_total[36:20];
    c1 <= c1_total[36:20];
    quadrant_4 <= quadrant_3;
  end

  // Quadrant: (s1, c1), (c1, -s1), (-s1, -c1), (-c1, s1)
  logic signed [16:0] s1_negated;
  logic signed [16:0] c1_negated;

  assign s1_negated = -s1;
  assign c1_negated = -c1;

  always_ff @(posedge clk) begin
    case (quadrant_4)
      2'd0: begin
        nco_sin <= s1;
        nco_cos <= c1;
      end
      2'd1: begin
        nco_sin <= c1;
        nco_cos <= s1_negated;
      end
      2'd2: begin
        nco_sin <= s1_negated;
        nco_cos <= c1_negated;
      end
      default: begin
        nco_sin <= c1_negated;
        nco_cos <= s1;
      end
    endcase
  end

endmodule
