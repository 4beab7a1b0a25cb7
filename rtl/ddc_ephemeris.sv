// Ephemeris evaluation
//
// One shared multiplier runs every product of an evaluation in turn. It takes
// the 64-bit operand A against 2 bits of the 32-bit operand B a cycle, keeps
// the running sum in carry-save form (sum and carry, shifted right 2 bits a
// step) and hands the product's low 32 bits out 2 a step. A 61-bit adder with
// its carries registered every 15 or 16 bits then resolves the upper part in 4
// cycles, and also does the plain additions. The evaluation index divides the
// picoseconds by 12.5e6 exactly with a restoring division, and the results go
// out together at evaluation_done, about 380 cycles after evaluate for two
// channels.
module ddc_ephemeris
  import ddc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          evaluate,
  input  logic [31:0]                   sample_seconds,
  // The index uses the time in whole units of 32 ps only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [44:0]                   sample_picoseconds,
  /* verilator lint_on UNUSEDSIGNAL */

  // Configuration
  input  logic [31:0]                   mirror_ephemeris_epoch,
  input  logic [4:0]                    mirror_segment_length_log2,
  input  logic [4:0]                    mirror_segment_count,
  input  logic                          mirror_segment_bank,
  input  logic [48*NUM_CHANNELS-1:0]    mirror_freq_offset,
  input  logic [32*NUM_CHANNELS-1:0]    mirror_carrier_factor,

  // Segment memory read port
  output logic                          segment_read_enable,
  output logic [7:0]                    segment_read_address,
  input  logic [31:0]                   segment_read_data,

  // Results
  output logic                          evaluation_done,
  output logic [63:0]                   eval_delay,
  output logic [63:0]                   eval_delay_fs,
  output logic [48*NUM_CHANNELS-1:0]    eval_frequency,
  output logic [48*NUM_CHANNELS-1:0]    eval_rate,
  output logic [64*NUM_CHANNELS-1:0]    eval_frequency_hz,
  output logic                          segment_bank_active
);

  // Operations, in program order
  localparam logic [3:0] OP_ELAPSED = 4'd0;   // seconds - epoch
  localparam logic [3:0] OP_INDEX = 4'd1;     // U = elapsed * 80000 + ps / 12.5e6
  localparam logic [3:0] OP_SEGMENT = 4'd2;   // segment s
  localparam logic [3:0] OP_OFFSET = 4'd3;    // u = U - (s << length)
  localparam logic [3:0] OP_Y1 = 4'd4;        // c3 u + c2
  localparam logic [3:0] OP_W = 4'd5;         // 3 Y1 - c2
  localparam logic [3:0] OP_AC = 4'd6;        // 6 Y1 - 4 c2
  localparam logic [3:0] OP_Y2 = 4'd7;        // Y1 u + c1
  localparam logic [3:0] OP_D = 4'd8;         // Y2 u + c0
  localparam logic [3:0] OP_DFS = 4'd9;       // D * 390625000
  localparam logic [3:0] OP_RT = 4'd10;       // W u + c1
  localparam logic [3:0] OP_KRT = 4'd11;      // K * Rt
  localparam logic [3:0] OP_FC = 4'd12;       // offset - (K Rt >>> 18)
  localparam logic [3:0] OP_HZ = 4'd13;       // Fc * 625
  localparam logic [3:0] OP_KAC = 4'd14;      // K * Ac
  localparam logic [3:0] OP_AC_C = 4'd15;     // -(K Ac >>> 28)

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_FETCH_A = 3'd1;
  localparam logic [2:0] PHASE_FETCH_S = 3'd2;
  localparam logic [2:0] PHASE_PREPARE = 3'd3;
  localparam logic [2:0] PHASE_MULTIPLY = 3'd4;
  localparam logic [2:0] PHASE_RESOLVE = 3'd5;
  localparam logic [2:0] PHASE_STORE = 3'd6;
  localparam logic [2:0] PHASE_FINISH = 3'd7;

  localparam logic [31:0] PERIODS_PER_SECOND = 32'd80000;
  localparam logic [31:0] FS_SCALE = 32'd390625000;
  localparam logic [31:0] HZ_SCALE = 32'd625;
  localparam logic [19:0] PS32_PER_PERIOD = 20'd390625;

  localparam int CHANNEL_BITS = (NUM_CHANNELS > 1) ? $clog2(NUM_CHANNELS) : 1;

  logic [3:0]  op;
  logic [2:0]  phase;
  logic [4:0]  step;
  logic [CHANNEL_BITS-1:0] channel;

  // Multiplier and adder state
  logic [63:0] operand_a;
  logic [31:0] operand_b;
  logic [63:0] partial_sum;
  logic [63:0] partial_carry;
  logic [31:0] product_low;
  logic [60:0] result;
  logic [2:0]  result_carry;

  // Working values
  logic        before_epoch;
  logic [31:0] offset_u;
  logic [63:0] rate;
  logic [63:0] acceleration;
  logic        bank;
  logic [4:0]  segment_length_log2;
  logic [3:0]  last_segment;
  logic [3:0]  segment;

  // Staged results
  logic [63:0]                 delay_stage;
  logic [63:0]                 delay_fs_stage;
  logic [48*NUM_CHANNELS-1:0]  frequency_stage;
  logic [48*NUM_CHANNELS-1:0]  rate_stage;
  logic [64*NUM_CHANNELS-1:0]  frequency_hz_stage;

  // Operation decode
  logic        is_signed;
  logic        is_subtract;
  logic [63:0] low_product;
  logic [47:0] channel_offset;
  logic [31:0] channel_factor;
  logic [48*NUM_CHANNELS-1:0] freq_offset_held;
  logic [32*NUM_CHANNELS-1:0] carrier_factor_held;
  logic        last_channel;

  assign is_signed = (op == OP_DFS) || (op == OP_KRT) || (op == OP_KAC);
  assign is_subtract = (op == OP_ELAPSED) || (op == OP_OFFSET) || (op == OP_FC) || (op == OP_AC_C);
  assign low_product = {result[31:0], product_low};
  assign channel_offset = freq_offset_held[48*channel +: 48];
  assign channel_factor = carrier_factor_held[32*channel +: 32];
  assign last_channel = (32'(channel) == NUM_CHANNELS - 1);

  // Multiply step: two carry-save rows, then 2 bits out at the bottom. The
  // second row works in units of 2, one bit up from the first.
  logic [1:0]  digit;
  logic [63:0] row_0;
  logic [63:0] row_1;
  logic [63:0] sum_1;
  logic [63:0] majority_1;
  logic [63:0] upper_1;
  logic [63:0] sum_2;
  logic [63:0] majority_2;

  assign digit = operand_b[{step[3:0], 1'b0} +: 2];
  assign row_0 = digit[0] ? operand_a : 64'd0;
  assign row_1 = digit[1] ? operand_a : 64'd0;
  assign sum_1 = partial_sum ^ partial_carry ^ row_0;
  assign majority_1 = (partial_sum & partial_carry) | (partial_sum & row_0) | (partial_carry & row_0);
  assign upper_1 = {1'b0, sum_1[63:1]};
  assign sum_2 = upper_1 ^ majority_1 ^ row_1;
  assign majority_2 = (upper_1 & majority_1) | (upper_1 & row_1) | (majority_1 & row_1);

  // Resolving adder, 61 bits wide because no result uses a higher bit:
  // S + C, or S - C, less B << 32 for a negative signed A
  logic        correct;
  logic [60:0] addend_x;
  logic [60:0] addend_y;
  logic [60:0] addend_z;
  logic [60:0] resolve_sum;
  logic [60:0] resolve_carry;

  assign correct = is_signed && operand_a[63];
  assign addend_x = partial_sum[60:0];
  assign addend_y = is_subtract ? ~partial_carry[60:0] : partial_carry[60:0];
  assign addend_z = correct ? ~{operand_b[28:0], 32'd0} : 61'd0;
  assign resolve_sum = addend_x ^ addend_y ^ addend_z;
  assign resolve_carry = {(addend_x[59:0] & addend_y[59:0])
                        | (addend_x[59:0] & addend_z[59:0])
                        | (addend_y[59:0] & addend_z[59:0]), (is_subtract || correct)};

  // Each carry in rides on an extra low bit, so every chunk stays a single
  // two-input adder and is not built as a ripple of full adders. That bit of
  // the sum is never read.
  logic [16:0] chunk_0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] chunk_1;
  logic [16:0] chunk_2;
  logic [15:0] chunk_3;
  /* verilator lint_on UNUSEDSIGNAL */

  assign chunk_0 = {1'b0, resolve_sum[15:0]} + {1'b0, resolve_carry[15:0]};
  assign chunk_1 = {1'b0, resolve_sum[30:16], 1'b1} + {1'b0, resolve_carry[30:16], result_carry[0]};
  assign chunk_2 = {1'b0, resolve_sum[45:31], 1'b1} + {1'b0, resolve_carry[45:31], result_carry[1]};
  assign chunk_3 = {resolve_sum[60:46], 1'b1} + {resolve_carry[60:46], result_carry[2]};

  // Index division: ps / 12.5e6 = (ps32 >> 10) / 390625, 17 quotient bits
  logic [18:0] remainder;
  logic [16:0] quotient;
  logic [4:0]  divide_count;
  logic [19:0] remainder_shifted;
  logic        quotient_bit;

  assign remainder_shifted = {remainder, quotient[16]};
  assign quotient_bit = remainder_shifted >= PS32_PER_PERIOD;

  // Saturated index and segment
  logic [31:0] index_saturated;
  logic        segment_clamped;

  assign index_saturated = before_epoch ? 32'd0
                         : (|result[31:0]) ? 32'hFFFF_FFFF
                         : product_low;
  assign segment_clamped = (|operand_b[31:4]) || (operand_b[3:0] > last_segment);

  // Program sequencing
  logic [3:0] next_op;
  logic [2:0] next_op_phase;

  assign next_op = op + 4'd1;

  always_comb begin
    case (next_op)
      OP_Y1: next_op_phase = PHASE_FETCH_A;
      OP_W, OP_AC, OP_Y2, OP_D, OP_RT: next_op_phase = PHASE_FETCH_S;
      OP_SEGMENT, OP_FC, OP_AC_C: next_op_phase = PHASE_RESOLVE;
      default: next_op_phase = PHASE_PREPARE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op <= OP_ELAPSED;
      phase <= PHASE_IDLE;
      step <= '0;
      channel <= '0;
      divide_count <= '0;
      evaluation_done <= 1'b0;
    end else begin
      evaluation_done <= 1'b0;
      if (phase != PHASE_IDLE) begin
        step <= step + 5'd1;
      end

      if (divide_count != 5'd0) begin
        divide_count <= divide_count - 5'd1;
      end

      if (evaluate) begin
        op <= OP_ELAPSED;
        phase <= PHASE_RESOLVE;
        step <= '0;
        channel <= '0;
        divide_count <= 5'd17;
      end else begin
        case (phase)
          PHASE_FETCH_A: begin
            if (step == 5'd3) begin
              phase <= PHASE_FETCH_S;
              step <= '0;
            end
          end
          PHASE_FETCH_S: begin
            if (step == 5'd3) begin
              phase <= PHASE_PREPARE;
            end
          end
          PHASE_PREPARE: begin
            phase <= PHASE_MULTIPLY;
            step <= '0;
          end
          PHASE_MULTIPLY: begin
            if (step == 5'd15) begin
              phase <= PHASE_RESOLVE;
              step <= '0;
            end
          end
          PHASE_RESOLVE: begin
            if (op == OP_SEGMENT) begin
              if (step == 5'd2) begin
                op <= OP_OFFSET;
                step <= '0;
              end
            end else if (step == 5'd3) begin
              phase <= PHASE_STORE;
            end
          end
          PHASE_STORE: begin
            step <= '0;
            if (op == OP_ELAPSED && divide_count != 5'd0) begin
              step <= step;
            end else if (op == OP_AC_C) begin
              channel <= channel + 1'b1;
              op <= OP_KRT;
              phase <= last_channel ? PHASE_FINISH : PHASE_PREPARE;
            end else begin
              op <= next_op;
              phase <= next_op_phase;
            end
          end
          PHASE_FINISH: begin
            evaluation_done <= 1'b1;
            phase <= PHASE_IDLE;
          end
          default: ;
        endcase
      end
    end
  end

  // Segment bank. Each evaluation takes the copy's bank, and until the first
  // one after reset the bank follows the copy, so that clk_pkt sees the bank
  // that the first evaluation will read. The bank has no reset and holds
  // through a reset of this domain, because clk_pkt judges it only while the
  // copy is valid and a change at reset could reach clk_pkt before the copy's
  // valid falls.
  logic released;
  logic evaluated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
      evaluated <= 1'b0;
    end else begin
      released <= 1'b1;
      if (evaluate) begin
        evaluated <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (evaluate || (released && !evaluated)) begin
      bank <= mirror_segment_bank;
      segment_bank_active <= mirror_segment_bank;
    end
  end

  // Segment memory reads: words are 128 bank + 8 segment + 2 coefficient + half
  logic [1:0] coefficient_index;

  always_comb begin
    case (op)
      OP_Y1: coefficient_index = (phase == PHASE_FETCH_A) ? 2'd3 : 2'd2;
      OP_W, OP_AC: coefficient_index = 2'd2;
      OP_D: coefficient_index = 2'd0;
      default: coefficient_index = 2'd1;
    endcase
  end

  assign segment_read_enable = ((phase == PHASE_FETCH_A) || (phase == PHASE_FETCH_S)) && !step[1];
  assign segment_read_address = {bank, segment, coefficient_index, step[0]};

  // Datapath
  always_ff @(posedge clk) begin
    if (evaluate) begin
      partial_sum <= {32'd0, sample_seconds};
      partial_carry <= {32'd0, mirror_ephemeris_epoch};
      remainder <= {1'b0, sample_picoseconds[44:27]};
      quotient <= sample_picoseconds[26:10];
      segment_length_log2 <= mirror_segment_length_log2;
      last_segment <= 4'(mirror_segment_count - 5'd1);
      freq_offset_held <= mirror_freq_offset;
      carrier_factor_held <= mirror_carrier_factor;
    end else begin
      if (divide_count != 5'd0) begin
        remainder <= quotient_bit ? 19'(remainder_shifted - PS32_PER_PERIOD) : remainder_shifted[18:0];
        quotient <= {quotient[15:0], quotient_bit};
      end

      case (phase)
        PHASE_FETCH_A: begin
          if (step[1]) begin
            operand_a <= {segment_read_data, operand_a[63:32]};
          end
        end

        PHASE_FETCH_S: begin
          if (step[1]) begin
            partial_sum <= {segment_read_data, partial_sum[63:32]};
          end
        end

        PHASE_PREPARE: begin
          partial_carry <= ((op == OP_W) || (op == OP_AC)) ? 64'd1 : 64'd0;
          case (op)
            OP_INDEX: begin
              operand_a <= {32'd0, result[31:0]};
              operand_b <= PERIODS_PER_SECOND;
              partial_sum <= {47'd0, quotient};
            end
            OP_W: begin
              operand_b <= 32'd3;
              partial_sum <= ~partial_sum;
            end
            OP_AC: begin
              operand_b <= 32'd6;
              partial_sum <= ~{partial_sum[61:0], 2'b00};
            end
            OP_DFS: begin
              operand_b <= FS_SCALE;
              partial_sum <= '0;
            end
            OP_RT: begin
              operand_a <= rate;
              operand_b <= offset_u;
            end
            OP_KRT: begin
              operand_a <= rate;
              operand_b <= channel_factor;
              partial_sum <= '0;
            end
            OP_HZ: begin
              operand_b <= HZ_SCALE;
              partial_sum <= '0;
            end
            OP_KAC: begin
              operand_a <= acceleration;
              operand_b <= channel_factor;
              partial_sum <= '0;
            end
            default: begin
              operand_b <= offset_u;
            end
          endcase
        end

        PHASE_MULTIPLY: begin
          partial_sum <= {1'b0, sum_2[63:1]};
          partial_carry <= majority_2;
          product_low <= {sum_2[0], sum_1[0], product_low[31:2]};
        end

        PHASE_RESOLVE: begin
          if (op == OP_SEGMENT) begin
            // Segment: U >> length, then the clamp, then s << length
            case (step[1:0])
              2'd0: operand_b <= partial_sum[31:0] >> segment_length_log2;
              2'd1: segment <= segment_clamped ? last_segment : operand_b[3:0];
              default: partial_carry <= {32'd0, 32'(segment) << segment_length_log2};
            endcase
          end else begin
            result[15:0] <= chunk_0[15:0];
            result[30:16] <= chunk_1[15:1];
            result[45:31] <= chunk_2[15:1];
            result[60:46] <= chunk_3[15:1];
            result_carry <= {chunk_2[16], chunk_1[16], chunk_0[16]};
          end
        end

        PHASE_STORE: begin
          case (op)
            OP_ELAPSED: before_epoch <= result[32];
            OP_INDEX: partial_sum <= {32'd0, index_saturated};
            OP_OFFSET: offset_u <= result[31:0];
            OP_Y1, OP_Y2: operand_a <= low_product;
            OP_W: rate <= low_product;
            OP_AC: acceleration <= low_product;
            OP_D: begin
              operand_a <= low_product;
              delay_stage <= low_product;
            end
            OP_DFS: delay_fs_stage <= {{8{result[60]}}, result[60:5]};
            OP_RT: rate <= low_product;
            OP_KRT: begin
              partial_sum <= {16'd0, channel_offset};
              partial_carry <= {16'd0, result[33:0], product_low[31:18]};
            end
            OP_FC: begin
              for (int c = 0; c < NUM_CHANNELS; c++) begin
                if (channel == CHANNEL_BITS'(c)) begin
                  frequency_stage[48*c +: 48] <= result[47:0];
                end
              end
              operand_a <= {{16{result[47]}}, result[47:0]};
            end
            // Constant slices per channel: a slice at a variable offset was
            // mistranslated by Yosys once flattened and optimised
            OP_HZ: begin
              for (int c = 0; c < NUM_CHANNELS; c++) begin
                if (channel == CHANNEL_BITS'(c)) begin
                  frequency_hz_stage[64*c +: 64] <= {{17{result[25]}}, result[25:0], product_low[31:11]};
                end
              end
            end
            OP_KAC: begin
              partial_sum <= '0;
              partial_carry <= {16'd0, result[43:0], product_low[31:28]};
            end
            default: begin
              for (int c = 0; c < NUM_CHANNELS; c++) begin
                if (channel == CHANNEL_BITS'(c)) begin
                  rate_stage[48*c +: 48] <= result[47:0];
                end
              end
            end
          endcase
        end

        default: ;
      endcase
    end
  end

  // Results go out together
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_delay <= '0;
      eval_delay_fs <= '0;
      eval_frequency <= '0;
      eval_rate <= '0;
      eval_frequency_hz <= '0;
    end else if (phase == PHASE_FINISH && !evaluate) begin
      eval_delay <= delay_stage;
      eval_delay_fs <= delay_fs_stage;
      eval_frequency <= frequency_stage;
      eval_rate <= rate_stage;
      eval_frequency_hz <= frequency_hz_stage;
    end
  end

endmodule
