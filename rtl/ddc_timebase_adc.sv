// Sample time in clk_adc
//
// The sample time counts 390,625/32 ps a cycle, with the picoseconds split
// into a low and a high half whose carry is one cycle late, and the second's
// wrap is known a cycle ahead. Each reference time is captured 2 to 3 periods
// after its toggle flips, together with the count, and the two are compared
// over four cycles. The first check after reset loads the count, and after
// that two checks in a row that are more than a period off load it from the
// second one.
module ddc_timebase_adc
  import ddc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Reference time, held in clk_ref
  input  logic [31:0] ref_seconds,
  input  logic [39:0] ref_picoseconds,
  input  logic        ref_toggle,

  // Time of the sample captured at the edge that ends this cycle
  output logic [31:0] sample_seconds,
  output logic [44:0] sample_picoseconds,
  output logic        time_valid,
  output logic        slip
);

  // Time in units of 1/32 ps
  localparam logic [44:0] STEP = 45'(SAMPLE_PERIOD_PS32);
  localparam logic [44:0] SECOND = 45'(PS_PER_SECOND << TIME_FRACTION_BITS);
  localparam logic [44:0] STEP_WRAP = STEP - SECOND;
  localparam logic [44:0] WRAP_NEXT = SECOND - STEP;
  localparam logic [44:0] WRAP_SOON = SECOND - 2 * STEP;
  localparam logic [44:0] WRAP_LATER = SECOND - 3 * STEP;

  // Expected count at the capture (2.5 periods), and at the load 5 periods on
  localparam logic [22:0] CAPTURE_OFFSET = 23'(5 * SAMPLE_PERIOD_PS32 / 2);
  localparam logic [22:0] LOAD_OFFSET = CAPTURE_OFFSET + 23'(5 * SAMPLE_PERIOD_PS32);

  localparam logic signed [45:0] LIMIT = 46'(SAMPLE_PERIOD_PS32);
  localparam logic signed [45:0] LIMIT_NEXT_SECOND = LIMIT - 46'(SECOND);

  // Counter
  logic [22:0] low_ahead;
  logic        low_carry;
  logic [22:0] low;
  logic [21:0] high;
  logic        wrap_next;
  logic        wrap_after;

  logic [23:0] low_step;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] high_step;
  /* verilator lint_on UNUSEDSIGNAL */

  assign low_step = {1'b0, low_ahead} + {1'b0, (wrap_after ? STEP_WRAP[22:0] : STEP[22:0])};
  // The carry in rides on an extra low bit, never read, to keep a single
  // two-input adder
  assign high_step = {high, 1'b1} + {(wrap_next ? STEP_WRAP[44:23] : STEP[44:23]), low_carry};

  // Capture of the reference time
  logic       toggle_sync;
  logic       toggle_last;
  logic [1:0] settle_count;
  logic       toggle_change;
  logic       capture;
  logic [3:0] check_valid;

  ddc_sync u_toggle_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ref_toggle),
    .q    (toggle_sync)
  );

  // A toggle change is captured only while no check runs, and a change that
  // comes during a check cancels it. Changes are 7 or more cycles apart while
  // clk_adc runs, so a second one this soon means lost edges, and the held
  // words may belong to the newer tick or have moved as they were captured.
  assign toggle_change = (settle_count == 2'd3) && (toggle_sync != toggle_last);
  assign capture = toggle_change && (check_valid == '0);

  logic [31:0] captured_seconds;
  logic [39:0] captured_picoseconds;
  logic [31:0] own_seconds;
  logic [44:0] own_picoseconds;

  always_ff @(posedge clk) begin
    if (capture) begin
      captured_seconds <= ref_seconds;
      captured_picoseconds <= ref_picoseconds;
      own_seconds <= sample_seconds;
      own_picoseconds <= sample_picoseconds;
    end
  end

  // Check and load pipeline
  logic [23:0] expected_low;
  logic [23:0] load_low;
  logic [31:0] captured_seconds_next;
  logic [21:0] expected_high;
  logic [21:0] load_high;
  logic [23:0] difference_low;
  logic [23:0] load_step_plain;
  logic [23:0] load_step_wrap;
  logic        seconds_same;
  logic        seconds_next;
  logic signed [45:0] difference;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] difference_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        load_wrap_next;
  logic        load_wrap_after;
  logic        in_range;
  logic        check_done;
  logic        slip_suspected;
  logic        load;

  always_ff @(posedge clk) begin
    // Stage 1
    expected_low <= {1'b0, captured_picoseconds[17:0], 5'd0} + {1'b0, CAPTURE_OFFSET};
    load_low <= {1'b0, captured_picoseconds[17:0], 5'd0} + {1'b0, LOAD_OFFSET};
    captured_seconds_next <= captured_seconds + 32'd1;

    // Stage 2
    expected_high <= captured_picoseconds[39:18] + 22'(expected_low[23]);
    load_high <= captured_picoseconds[39:18] + 22'(load_low[23]);
    difference_low <= {1'b0, own_picoseconds[22:0]} - {1'b0, expected_low[22:0]};
    load_step_plain <= {1'b0, load_low[22:0]} + {1'b0, STEP[22:0]};
    load_step_wrap <= {1'b0, load_low[22:0]} + {1'b0, STEP_WRAP[22:0]};
    seconds_same <= own_seconds == captured_seconds;
    seconds_next <= own_seconds == captured_seconds_next;

    // Stage 3
    difference[45:23] <= difference_high[23:1];
    difference[22:0] <= difference_low[22:0];
    load_wrap_next <= {load_high, load_low[22:0]} >= WRAP_NEXT;
    load_wrap_after <= {load_high, load_low[22:0]} >= WRAP_SOON;
  end

  // Upper difference with the lower borrow, as one two-input adder (bit 0 unread)
  assign difference_high = {1'b0, own_picoseconds[44:23], 1'b1}
                         + {~{1'b0, expected_high}, !difference_low[23]};

  // Stage 4: one period either way, also across a second boundary
  always_comb begin
    if (seconds_same) begin
      in_range = (difference >= -LIMIT) && (difference <= LIMIT);
    end else if (seconds_next) begin
      in_range = difference <= LIMIT_NEXT_SECOND;
    end else begin
      in_range = 1'b0;
    end
  end

  // After lost edges the first check can come from a toggle change that
  // waited out the gap, so its capture is late and a load from it would be
  // off by up to the gap. The first check out of range therefore only marks
  // a suspected slip, and the load is taken from the next check if that is
  // out of range too. That check was captured at least five cycles after the
  // first one, so its toggle change was seen after the gap.
  assign check_done = check_valid[3] && !toggle_change;
  assign load = check_done && (!time_valid || (!in_range && slip_suspected));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last <= 1'b0;
      settle_count <= '0;
      check_valid <= '0;
      slip_suspected <= 1'b0;
      time_valid <= 1'b0;
      slip <= 1'b0;
      sample_seconds <= '0;
      low_ahead <= '0;
      low_carry <= 1'b0;
      low <= '0;
      high <= '0;
      wrap_next <= 1'b0;
      wrap_after <= 1'b0;
    end else begin
      toggle_last <= toggle_sync;
      if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end

      if (toggle_change) begin
        check_valid <= {3'b000, capture};
      end else begin
        check_valid <= {check_valid[2:0], 1'b0};
      end

      if (check_done) begin
        slip_suspected <= time_valid && !in_range && !slip_suspected;
      end

      slip <= load && time_valid;

      if (load) begin
        time_valid <= 1'b1;
        sample_seconds <= captured_seconds;
        high <= load_high;
        low <= load_low[22:0];
        wrap_next <= load_wrap_next;
        wrap_after <= !load_wrap_next && load_wrap_after;
        if (load_wrap_next) begin
          low_ahead <= load_step_wrap[22:0];
          low_carry <= load_step_wrap[23];
        end else begin
          low_ahead <= load_step_plain[22:0];
          low_carry <= load_step_plain[23];
        end
      end else begin
        sample_seconds <= sample_seconds + 32'(wrap_next);
        high <= high_step[22:1];
        low <= low_ahead;
        low_ahead <= low_step[22:0];
        low_carry <= low_step[23];
        wrap_next <= wrap_after;
        wrap_after <= !wrap_next && !wrap_after && (sample_picoseconds >= WRAP_LATER);
      end
    end
  end

  assign sample_picoseconds = {high, low};

endmodule
