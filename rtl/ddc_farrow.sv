// Farrow resampler: cubic Lagrange interpolation at a delay of 1 + mu outputs
// over the last four FIR outputs. A step of W by one drops an output or adds a
// repeat, and a larger step asks the sequencer for a restart at the load. The
// eight products of an output share one multiplier: four dependent steps, I and
// Q interleaved, four cycles apart, so a new output can start every 16 cycles.
// At a repeat the first pass keeps the previous mu, and a second pass with the
// new mu runs in the free slots two cycles behind it.
module ddc_farrow
  import ddc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        load,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits below the fraction of an output period are never used
  input  logic [63:0] load_delay,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  decim_log2,
  input  logic [7:0]  fir_taps,
  input  logic        fir_valid,
  input  logic [15:0] fir_i,
  input  logic [15:0] fir_q,
  input  logic [TAG_WIDTH-1:0] fir_tag,
  output logic        sample_valid,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q,
  output logic [TAG_WIDTH-1:0] sample_tag,
  output logic        sample_deliver,
  output logic        sample_repeat,
  output logic        event_drop,
  output logic        event_repeat,
  output logic        restart_request
);

  localparam int WHOLE_WIDTH = 28;
  localparam int VALUE_WIDTH = 22;
  localparam int PARTIAL_WIDTH = 26;
  localparam int PRODUCT_WIDTH = 38;
  localparam logic [15:0] ONE_SIXTH = 16'd10923;

  // Fractional and whole delay for the current decimation
  logic [15:0]            delay_mu;
  logic [WHOLE_WIDTH-1:0] delay_whole;
  logic [5:0]             period_mask;

  always_comb begin
    case (decim_log2)
      4'd4: begin
        delay_mu = load_delay[35:20];
        delay_whole = load_delay[63:36];
        period_mask = 6'd63;
      end
      4'd5: begin
        delay_mu = load_delay[36:21];
        delay_whole = {{1{load_delay[63]}}, load_delay[63:37]};
        period_mask = 6'd31;
      end
      4'd6: begin
        delay_mu = load_delay[37:22];
        delay_whole = {{2{load_delay[63]}}, load_delay[63:38]};
        period_mask = 6'd15;
      end
      4'd7: begin
        delay_mu = load_delay[38:23];
        delay_whole = {{3{load_delay[63]}}, load_delay[63:39]};
        period_mask = 6'd7;
      end
      default: begin
        delay_mu = load_delay[39:24];
        delay_whole = {{4{load_delay[63]}}, load_delay[63:40]};
        period_mask = 6'd3;
      end
    endcase
  end

  // Evaluation boundaries. The restart and every load fall on count 0 of an
  // evaluation period, so the first input of each group of 1024 / R inputs
  // since the restart is the first instant after a load.
  logic [7:0]             input_count;
  logic [5:0]             period_index;
  logic                   boundary;
  logic [15:0]            active_mu;
  logic [WHOLE_WIDTH-1:0] active_whole;
  logic [15:0]            previous_mu;
  logic [15:0]            next_mu;
  logic [WHOLE_WIDTH-1:0] next_whole;
  logic                   next_pending;
  logic                   promote;
  logic [WHOLE_WIDTH-1:0] whole_step;

  assign boundary = (period_index == 6'd0);
  assign promote = fir_valid && boundary && next_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_count <= '0;
      period_index <= '0;
      next_pending <= 1'b0;
    end else if (restart) begin
      input_count <= '0;
      period_index <= '0;
      next_pending <= 1'b0;
    end else begin
      if (fir_valid) begin
        period_index <= (period_index + 6'd1) & period_mask;
        if (input_count != 8'hff) begin
          input_count <= input_count + 8'd1;
        end
      end

      if (load) begin
        next_pending <= 1'b1;
      end else if (promote) begin
        next_pending <= 1'b0;
      end
    end
  end

  // The step of W settles long before the boundary input, at least R - 1
  // cycles after the load
  always_ff @(posedge clk) begin
    whole_step <= next_whole - active_whole;
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      active_mu <= delay_mu;
      active_whole <= delay_whole;
      next_whole <= delay_whole;
    end else begin
      if (load) begin
        next_mu <= delay_mu;
        next_whole <= delay_whole;
      end
      if (promote) begin
        previous_mu <= active_mu;
        active_mu <= next_mu;
        active_whole <= next_whole;
      end
    end
  end

  // Jump of W against the last load. The evaluation is out about 380 cycles
  // after the load cycle, so the request is steady well before the next one.
  // W is compared only at the R of the last load, because a change of R
  // rescales it, and the change restarts every channel that is not stopping.
  logic [WHOLE_WIDTH-1:0] whole_change;
  logic [3:0]             whole_log2;
  logic                   whole_comparable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      whole_log2 <= 4'd4;
    end else if (restart || load) begin
      whole_log2 <= decim_log2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      whole_change <= '0;
      whole_comparable <= 1'b0;
      restart_request <= 1'b0;
    end else if (restart) begin
      whole_change <= '0;
      whole_comparable <= 1'b0;
      restart_request <= 1'b0;
    end else begin
      whole_change <= delay_whole - next_whole;
      whole_comparable <= (decim_log2 == whole_log2);
      restart_request <= (whole_change != '0) && (whole_change != WHOLE_WIDTH'(1)) && (whole_change != '1)
                         && whole_comparable;
    end
  end

  // Per-output job: tag, deliver, drop and repeat
  logic [TAG_WIDTH-1:0] job_tag;
  logic       job_deliver;
  logic       job_drop;
  logic       job_repeat;
  always_ff @(posedge clk) begin
    if (fir_valid) begin
      job_tag <= fir_tag;
      job_deliver <= ({1'b0, input_count} >= {1'b0, fir_taps} + 9'd6);
      job_drop <= promote && (whole_step == '1);
      job_repeat <= promote && (whole_step == WHOLE_WIDTH'(1));
    end
  end

  // History of FIR outputs, cleared at restart
  logic signed [15:0] x0_i;
  logic signed [15:0] x1_i;
  logic signed [15:0] x2_i;
  logic signed [15:0] x3_i;
  logic signed [15:0] x0_q;
  logic signed [15:0] x1_q;
  logic signed [15:0] x2_q;
  logic signed [15:0] x3_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      {x0_i, x1_i, x2_i, x3_i} <= '0;
      {x0_q, x1_q, x2_q, x3_q} <= '0;
    end else if (fir_valid) begin
      {x0_i, x1_i, x2_i, x3_i} <= {fir_i, x0_i, x1_i, x2_i};
      {x0_q, x1_q, x2_q, x3_q} <= {fir_q, x0_q, x1_q, x2_q};
    end
  end

  // Schedule. The differences take two stages, I one cycle ahead of Q, from
  // the cycle after the input. The step counter then runs from 1, two cycles
  // after the input, to 15, and steps 2 to 15 issue the products.
  logic       input_taken;
  logic       difference_q;
  logic [3:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_taken <= 1'b0;
      difference_q <= 1'b0;
      step <= '0;
    end else if (restart) begin
      input_taken <= 1'b0;
      difference_q <= 1'b0;
      step <= '0;
    end else begin
      input_taken <= fir_valid;
      difference_q <= input_taken;
      if (input_taken) begin
        step <= 4'd1;
      end else if (step != 4'd0) begin
        step <= step + 4'd1;
      end
    end
  end

  // Lagrange differences, first stage. The rail select is a register of its
  // own because it fans out to every input.
  logic signed [19:0] wide0;
  logic signed [19:0] wide1;
  logic signed [19:0] wide2;
  logic signed [19:0] wide3;
  logic signed [19:0] sum_x1_x3;
  logic signed [19:0] sum_x2_x0;
  logic signed [19:0] sum_x2_less_x0;
  logic signed [19:0] second_difference;

  assign wide0 = difference_q ? 20'(x0_q) : 20'(x0_i);
  assign wide1 = difference_q ? 20'(x1_q) : 20'(x1_i);
  assign wide2 = difference_q ? 20'(x2_q) : 20'(x2_i);
  assign wide3 = difference_q ? 20'(x3_q) : 20'(x3_i);

  // 3 x1 + x3, 3 x2 + x0, 6 x2 - 2 x0 and x0 - 2 x1 + x2
  always_ff @(posedge clk) begin
    sum_x1_x3 <= (wide1 <<< 1) + wide1 + wide3;
    sum_x2_x0 <= (wide2 <<< 1) + wide2 + wide0;
    sum_x2_less_x0 <= (wide2 <<< 2) + (wide2 <<< 1) - (wide0 <<< 1);
    second_difference <= wide0 + wide2 - (wide1 <<< 1);
  end

  // Second stage: I at step 1, Q at step 2. Both rails hold x1 from step 3,
  // because at R = 16 the repeat pass reads it up to step 3 of the next output.
  logic signed [19:0] u1;
  logic signed [19:0] u2;
  logic signed [19:0] u3;
  logic signed [19:0] u1_i;
  logic signed [19:0] u2_i;
  logic signed [19:0] u3_i;
  logic signed [19:0] u1_q;
  logic signed [19:0] u2_q;
  logic signed [19:0] u3_q;
  logic signed [15:0] hold_x1_i;
  logic signed [15:0] hold_x1_q;

  assign u1 = sum_x2_less_x0 - sum_x1_x3;
  assign u2 = (second_difference <<< 1) + second_difference;
  assign u3 = sum_x1_x3 - sum_x2_x0;

  always_ff @(posedge clk) begin
    if (step == 4'd1) begin
      u1_i <= u1;
      u2_i <= u2;
      u3_i <= u3;
    end
    if (step == 4'd2) begin
      u1_q <= u1;
      u2_q <= u2;
      u3_q <= u3;
    end
    if (step == 4'd3) begin
      hold_x1_i <= x1_i;
      hold_x1_q <= x1_q;
    end
  end

  // Operand select. Steps 2-3, 6-7, 10-11 and 14-15 issue v2, v1, v0 and g,
  // I first, each from the result of the step four cycles before. The mu of
  // this output holds until the next input, at step 15 at the earliest.
  logic                          first_issue;
  logic                          first_q;
  logic [1:0]                    first_op;
  logic                          issue;
  logic                          issue_q;
  logic [1:0]                    issue_op;
  logic [15:0]                   issue_mu;
  logic signed [VALUE_WIDTH-1:0] result;
  logic signed [VALUE_WIDTH-1:0] select_a;

  assign first_issue = step[1];
  assign first_q = step[0];
  assign first_op = step[3:2];

  // Repeat pass, two cycles behind. Its g products fall on steps 0 and 1 of
  // the next output at R = 16, where the first pass issues nothing.
  logic       second_pending;
  logic       second_issue;
  logic       second_delay_q;
  logic       second_q;
  logic [1:0] second_delay_op;
  logic [1:0] second_op;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      second_issue <= 1'b0;
    end else if (restart) begin
      second_pending <= 1'b0;
      second_issue <= 1'b0;
    end else begin
      second_pending <= first_issue && job_repeat;
      second_issue <= second_pending;
    end
  end

  always_ff @(posedge clk) begin
    second_delay_q <= first_q;
    second_delay_op <= first_op;
    second_q <= second_delay_q;
    second_op <= second_delay_op;
  end

  assign issue = first_issue || second_issue;
  assign issue_q = second_issue ? second_q : first_q;
  assign issue_op = second_issue ? second_op : first_op;
  assign issue_mu = (second_issue || !job_repeat) ? active_mu : previous_mu;

  always_comb begin
    select_a = result;
    if (issue_op == 2'd0) begin
      select_a = issue_q ? VALUE_WIDTH'(u3_q) : VALUE_WIDTH'(u3_i);
    end
  end

  // Shared multiplier: operands, a partial product for each nibble of b,
  // product, result. The addend is picked beside the product, two cycles
  // after the issue.
  logic signed [VALUE_WIDTH-1:0]   operand_a;
  logic [15:0]                     operand_b;
  logic [1:0]                      operand_op;
  logic                            operand_q;
  logic signed [PARTIAL_WIDTH-1:0] partial_0;
  logic signed [PARTIAL_WIDTH-1:0] partial_1;
  logic signed [PARTIAL_WIDTH-1:0] partial_2;
  logic signed [PARTIAL_WIDTH-1:0] partial_3;
  logic [1:0]                      partial_op;
  logic                            partial_q;
  /* verilator lint_off UNUSEDSIGNAL */
  // The low product bits only carry into the result
  logic signed [PRODUCT_WIDTH-1:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                            product_q;
  logic signed [VALUE_WIDTH-1:0]   addend;
  logic                            operand_final;
  logic                            partial_final;
  logic                            product_final;
  logic                            result_final;
  logic signed [VALUE_WIDTH-1:0]   product_addend;
  logic                            result_q;

  always_comb begin
    case (partial_op)
      2'd0: begin
        addend = partial_q ? VALUE_WIDTH'(u2_q) : VALUE_WIDTH'(u2_i);
      end
      2'd1: begin
        addend = partial_q ? VALUE_WIDTH'(u1_q) : VALUE_WIDTH'(u1_i);
      end
      2'd2: begin
        addend = '0;
      end
      default: begin
        addend = partial_q ? VALUE_WIDTH'(hold_x1_q) : VALUE_WIDTH'(hold_x1_i);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      operand_a <= select_a;
      operand_b <= (issue_op == 2'd3) ? ONE_SIXTH : issue_mu;
      operand_op <= issue_op;
      operand_q <= issue_q;
    end

    partial_0 <= operand_a * $signed({1'b0, operand_b[3:0]});
    partial_1 <= operand_a * $signed({1'b0, operand_b[7:4]});
    partial_2 <= operand_a * $signed({1'b0, operand_b[11:8]});
    partial_3 <= operand_a * $signed({1'b0, operand_b[15:12]});
    partial_op <= operand_op;
    partial_q <= operand_q;

    // g rounds: (p + 2^15 + a * 2^16) >>> 16
    product <= PRODUCT_WIDTH'(partial_0) + (PRODUCT_WIDTH'(partial_1) <<< 4)
               + (PRODUCT_WIDTH'(partial_2) <<< 8) + (PRODUCT_WIDTH'(partial_3) <<< 12)
               + (PRODUCT_WIDTH'(partial_final) << 15);
    product_addend <= addend;
    product_q <= partial_q;

    result <= product[PRODUCT_WIDTH-1:16] + product_addend;
    result_q <= product_q;
  end

  // Final products in flight

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_final <= 1'b0;
      partial_final <= 1'b0;
      product_final <= 1'b0;
      result_final <= 1'b0;
    end else if (restart) begin
      operand_final <= 1'b0;
      partial_final <= 1'b0;
      product_final <= 1'b0;
      result_final <= 1'b0;
    end else begin
      operand_final <= issue && (issue_op == 2'd3);
      partial_final <= operand_final;
      product_final <= partial_final;
      result_final <= product_final;
    end
  end

  // Saturation of g
  logic [15:0] saturated;

  always_comb begin
    saturated = result[15:0];
    if (result > 22'sd32767) begin
      saturated = 16'h7fff;
    end else if (result < -22'sd32768) begin
      saturated = 16'h8000;
    end
  end

  // Output: the job is copied at step 15, before the next input replaces it.
  // After a first pass with a repeat the next g is the repeated output.
  logic [TAG_WIDTH-1:0] output_tag;
  logic        output_deliver;
  logic        output_drop;
  logic        output_repeat;
  logic [15:0] held_i;
  logic        repeat_due;

  always_ff @(posedge clk) begin
    if (step == 4'd15) begin
      output_tag <= job_tag;
      output_deliver <= job_deliver;
      output_drop <= job_drop;
      output_repeat <= job_repeat;
    end

    if (result_final && !result_q) begin
      held_i <= saturated;
    end

    if (result_final && result_q) begin
      sample_i <= held_i;
      sample_q <= saturated;
      sample_tag <= output_tag;
      sample_deliver <= output_deliver;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_repeat <= 1'b0;
      event_drop <= 1'b0;
      event_repeat <= 1'b0;
      repeat_due <= 1'b0;
    end else if (restart) begin
      sample_valid <= 1'b0;
      sample_repeat <= 1'b0;
      event_drop <= 1'b0;
      event_repeat <= 1'b0;
      repeat_due <= 1'b0;
    end else if (result_final && result_q) begin
      sample_valid <= !output_drop;
      sample_repeat <= repeat_due;
      event_drop <= output_drop;
      event_repeat <= repeat_due;
      repeat_due <= output_repeat && !repeat_due;
    end else begin
      sample_valid <= 1'b0;
      sample_repeat <= 1'b0;
      event_drop <= 1'b0;
      event_repeat <= 1'b0;
    end
  end

endmodule
