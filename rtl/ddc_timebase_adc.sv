// Sample time in clk_adc
//
// The sample time counts 390,625/32 ps a cycle, with the picoseconds split
// into a low and a high half whose carry is one cycle late, and the second's
// wrap is known a cycle ahead. Every step of the synchronised tick count
// captures the held reference time, which counts only if it carries the tick
// number announced and reads the same on two edges in a row. The first check
// more than a period off starts a slip, and the slip ends with a load from the
// first capture whose ticks before and after came 8 or 9 edges away.
module ddc_timebase_adc
  import ddc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Reference time and tick number, held in clk_ref
  input  logic [31:0] ref_seconds,
  input  logic [39:0] ref_picoseconds,
  input  logic [2:0]  ref_tick,
  input  logic [2:0]  tick_gray,

  // Time of the sample captured at the edge that ends this cycle
  output logic [31:0] sample_seconds,
  output logic [44:0] sample_picoseconds,
  output logic        time_valid,
  output logic        slip_pending,
  output logic        slip
);

  // Time in units of 1/32 ps
  localparam logic [44:0] STEP = 45'(SAMPLE_PERIOD_PS32);
  localparam logic [44:0] SECOND = 45'(PS_PER_SECOND << TIME_FRACTION_BITS);
  localparam logic [44:0] STEP_WRAP = STEP - SECOND;
  localparam logic [44:0] WRAP_LATER = SECOND - 3 * STEP;

  // A load comes LOAD_AGE edges after the capture it is taken from
  localparam longint LOAD_AGE = 13;

  // Expected count at the capture (2.5 periods), and after the load
  localparam logic [22:0] CAPTURE_OFFSET = 23'(5 * SAMPLE_PERIOD_PS32 / 2);
  localparam logic [22:0] LOAD_OFFSET = CAPTURE_OFFSET + 23'((LOAD_AGE + 1) * SAMPLE_PERIOD_PS32);

  // A reference time in the last two ticks of its second would load a time
  // past the second's end, so it is never loaded. Every loaded time is then
  // at least 8 periods before the end of its second, and no wrap is near.
  localparam logic [39:0] LOAD_LIMIT_PS = 40'(PS_PER_SECOND - 2 * REF_TICK_PS);

  // A slip starts beyond 1.25 periods. A check with no edge lost lies within
  // one period of the load's, plus the spread of the tick count bits' delays,
  // which a limit of exactly one period would turn into false slips.
  localparam logic signed [45:0] LIMIT = 46'(5 * SAMPLE_PERIOD_PS32 / 4);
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

  // Tick count
  logic [2:0] tick_sync;
  logic [2:0] tick_last;
  logic [1:0] settle_count;
  logic       tick_change;

  ddc_sync #(.WIDTH(3)) u_tick_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (tick_gray),
    .q    (tick_sync)
  );

  assign tick_change = (settle_count == 2'd3) && (tick_sync != tick_last);

  // Held words, sampled at the tick change and one edge later
  logic        tick_change_last;
  logic [31:0] sampled_seconds;
  logic [39:0] sampled_picoseconds;
  logic [2:0]  sampled_tick;

  always_ff @(posedge clk) begin
    if (tick_change || tick_change_last) begin
      sampled_seconds <= ref_seconds;
      sampled_picoseconds <= ref_picoseconds;
      sampled_tick <= ref_tick;
    end
  end

  // Capture: the count at the tick change, the held words one edge later,
  // and their second sample one edge after that
  logic [4:0]  check_valid;
  logic [3:0]  since_capture;
  logic [3:0]  interval;
  logic [2:0]  announced_tick;
  logic [31:0] own_seconds;
  logic [44:0] own_picoseconds;
  logic [31:0] captured_seconds;
  logic [39:0] captured_picoseconds;
  logic [2:0]  captured_tick;
  logic        capture_good;

  always_ff @(posedge clk) begin
    if (tick_change) begin
      own_seconds <= sample_seconds;
      own_picoseconds <= sample_picoseconds;
      interval <= since_capture;
      announced_tick <= {tick_sync[2], ^tick_sync[2:1], ^tick_sync};
    end

    if (check_valid[0]) begin
      captured_seconds <= sampled_seconds;
      captured_picoseconds <= sampled_picoseconds;
      captured_tick <= sampled_tick;
    end

    if (check_valid[1]) begin
      capture_good <= ({captured_seconds, captured_picoseconds, captured_tick}
                       == {sampled_seconds, sampled_picoseconds, sampled_tick})
                      && (captured_tick == announced_tick);
    end
  end

  // Check and load pipeline
  logic [23:0] expected_low;
  logic [31:0] captured_seconds_next;
  logic        load_allowed;
  logic [23:0] load_low;
  logic [21:0] load_upper;
  logic [31:0] load_seconds;
  logic [21:0] expected_high;
  logic [21:0] load_high;
  logic [23:0] difference_low;
  logic [23:0] load_step;
  logic        seconds_same;
  logic        seconds_next;
  logic signed [45:0] difference;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] difference_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        in_range;
  logic        check_done;
  logic        candidate_valid;
  logic        candidate_held;

  always_ff @(posedge clk) begin
    // Stage 1
    expected_low <= {1'b0, captured_picoseconds[17:0], 5'd0} + {1'b0, CAPTURE_OFFSET};
    captured_seconds_next <= captured_seconds + 32'd1;
    load_allowed <= captured_picoseconds < LOAD_LIMIT_PS;

    // The load words stay with the capture that a slip waits on
    if (!candidate_held) begin
      load_low <= {1'b0, captured_picoseconds[17:0], 5'd0} + {1'b0, LOAD_OFFSET};
      load_upper <= captured_picoseconds[39:18];
      load_seconds <= captured_seconds;
    end

    // Stage 2
    expected_high <= captured_picoseconds[39:18] + 22'(expected_low[23]);
    load_high <= load_upper + 22'(load_low[23]);
    difference_low <= {1'b0, own_picoseconds[22:0]} - {1'b0, expected_low[22:0]};
    load_step <= {1'b0, load_low[22:0]} + {1'b0, STEP[22:0]};
    seconds_same <= own_seconds == captured_seconds;
    seconds_next <= own_seconds == captured_seconds_next;

    // Stage 3
    difference[45:23] <= difference_high[23:1];
    difference[22:0] <= difference_low[22:0];
  end

  // Upper difference with the lower borrow, as one two-input adder (bit 0 unread)
  assign difference_high = {1'b0, own_picoseconds[44:23], 1'b1}
                         + {~{1'b0, expected_high}, !difference_low[23]};

  // Stage 4: 1.25 periods either way, also across a second boundary
  always_comb begin
    if (seconds_same) begin
      in_range = (difference >= -LIMIT) && (difference <= LIMIT);
    end else if (seconds_next) begin
      in_range = difference <= LIMIT_NEXT_SECOND;
    end else begin
      in_range = 1'b0;
    end
  end

  assign check_done = check_valid[4] && capture_good && !tick_change;

  // Capture record. A capture follows on regularly when the one before was
  // good, its tick number is the next one and it came 8 or 9 edges later.
  logic       previous_good;
  logic [2:0] previous_tick;
  logic       regular;
  logic       decide;
  logic       capture_dropped;
  logic       confirmed;
  logic [3:0] candidate_age;
  logic       load;

  assign regular = capture_good && previous_good && (announced_tick == previous_tick + 3'd1)
                 && (interval == 4'd8 || interval == 4'd9);
  assign decide = check_valid[2] && !tick_change && !load;
  assign capture_dropped = (tick_change && load) || ((tick_change || load) && (check_valid[2:0] != '0));

  // The candidate is the capture that a load would be taken from. After reset
  // any good capture will do. Otherwise it must follow on regularly, and
  // during a slip it is held until the next capture confirms it by following
  // on regularly too, or fails to.
  assign candidate_held = candidate_valid && (slip_pending || !time_valid);
  assign load = candidate_valid && (candidate_age == 4'(LOAD_AGE)) && (!time_valid || confirmed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_last <= '0;
      tick_change_last <= 1'b0;
      settle_count <= '0;
      since_capture <= 4'd15;
      check_valid <= '0;
      previous_good <= 1'b0;
      previous_tick <= '0;
      candidate_valid <= 1'b0;
      candidate_age <= 4'd15;
      confirmed <= 1'b0;
      slip_pending <= 1'b0;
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
      tick_last <= tick_sync;
      tick_change_last <= tick_change;
      if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end

      if (tick_change) begin
        since_capture <= 4'd1;
      end else if (since_capture != 4'd15) begin
        since_capture <= since_capture + 4'd1;
      end

      // A check whose capture came before a load holds the old count, so a
      // load cancels every check still running, and so does a new tick
      if (load) begin
        check_valid <= '0;
      end else if (tick_change) begin
        check_valid <= 5'b00001;
      end else begin
        check_valid <= {check_valid[3:0], 1'b0};
      end

      if (capture_dropped) begin
        previous_good <= 1'b0;
      end else if (decide) begin
        previous_good <= capture_good;
        previous_tick <= announced_tick;
      end

      if (candidate_age != 4'd15) begin
        candidate_age <= candidate_age + 4'd1;
      end

      if (load) begin
        candidate_valid <= 1'b0;
        confirmed <= 1'b0;
      end else if (decide && candidate_held) begin
        if (slip_pending && regular) begin
          confirmed <= 1'b1;
        end else if (slip_pending) begin
          candidate_valid <= 1'b0;
        end
      end else if (decide) begin
        candidate_valid <= load_allowed && (time_valid ? regular : capture_good);
        candidate_age <= 4'd4;
        confirmed <= 1'b0;
      end else if (candidate_age == 4'(LOAD_AGE)) begin
        candidate_valid <= 1'b0;
      end

      if (load) begin
        slip_pending <= 1'b0;
      end else if (check_done && time_valid && !in_range) begin
        slip_pending <= 1'b1;
      end

      slip <= load && time_valid;

      if (load) begin
        time_valid <= 1'b1;
        sample_seconds <= load_seconds;
        high <= load_high;
        low <= load_low[22:0];
        low_ahead <= load_step[22:0];
        low_carry <= load_step[23];
        wrap_next <= 1'b0;
        wrap_after <= 1'b0;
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
