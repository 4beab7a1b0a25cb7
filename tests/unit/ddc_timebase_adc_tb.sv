// Sample time unit testbench: error against a driven reference time, lost edges, jumps, reset, gaps and pairs of gaps
`timescale 1fs/1fs
module ddc_timebase_adc_tb;

  localparam longint HALF_NUM = 48828125;   // 8 clk_adc half periods, fs
  localparam longint REF_HALF = 50_000_000; // fs
  localparam longint PERIOD_PS32 = 390625;
  localparam longint SECOND_PS32 = 64'd32_000_000_000_000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clk_ref = 1'b0;
  logic [31:0] ref_seconds;
  logic [39:0] ref_picoseconds;
  logic [2:0]  ref_tick = '0;
  logic [2:0]  tick_gray = '0;
  logic [2:0]  tick_gray_source = '0;
  logic [31:0] sample_seconds;
  logic [44:0] sample_picoseconds;
  logic        time_valid;
  logic        slip_pending;
  logic        slip;

  ddc_timebase_adc dut (.*);

  longint phase_fs = 0;
  bit     gap = 0;
  longint jump_ps = 0;

  // clk_adc at exactly 81.92 MHz, with an optional gap of dropped edges
  initial begin
    longint n;
    longint t_prev;
    longint t_next;
    void'($value$plusargs("phase_fs=%d", phase_fs));
    #(phase_fs + 1);
    n = 0;
    t_prev = 0;
    forever begin
      n++;
      t_next = (n * HALF_NUM) / 8;
      #(t_next - t_prev);
      t_prev = t_next;
      if (!gap) clk = !clk;
    end
  end

  // Reference: the time of each clk_ref edge, starting near a second boundary
  longint base_seconds = 41;
  longint base_ps = 64'd999_999_000_000 - 64'd100_000 * 5000;
  longint ref_total_ps;   // seconds * 1e12 + ps of the last edge
  realtime ref_edge_time;
  logic [2:0] tick_next;
  initial begin
    ref_total_ps = base_seconds * 64'd1_000_000_000_000 + base_ps;
    ref_seconds = 32'(base_seconds);
    ref_picoseconds = 40'(base_ps);
    forever begin
      #(REF_HALF);
      clk_ref = 1'b1;
      ref_total_ps += 100_000 + jump_ps;
      jump_ps = 0;
      ref_edge_time = $realtime;
      ref_seconds <= 32'(ref_total_ps / 64'd1_000_000_000_000);
      ref_picoseconds <= 40'(ref_total_ps % 64'd1_000_000_000_000);
      tick_next = ref_tick + 3'd1;
      ref_tick <= tick_next;
      tick_gray_source <= tick_next ^ (tick_next >> 1);
      #(REF_HALF);
      clk_ref = 1'b0;
    end
  end

  // Each bit of the tick count reaches the synchroniser after its own delay
  longint bit_delay_fs [3] = '{0, 0, 0};
  for (genvar b = 0; b < 3; b++) begin : g_tick_delay
    initial forever begin
      @(tick_gray_source[b]);
      #(bit_delay_fs[b] + 1);
      tick_gray[b] = tick_gray_source[b];
    end
  end

  // Gaps by the count of the first edge after them, for the slip checks
  longint adc_edges = 0;
  longint gap_end [$];
  int     gap_lost [$];
  bit     load_checks = 0;
  int     bad_loads = 0;
  int     lone_slips = 0;
  int     late_loads = 0;
  int     single_edge_slips = 0;
  int     count_errors = 0;
  longint slip_start = 0;
  longint worst_seen = 0;
  longint worst_load = 0;

  // A slip starts within about a tick and the capture latency of a gap, and
  // its load comes in time for the bench's 48 edges of stale load contexts.
  // A single lost edge shows as 0.5 to 1.5 periods, so its slip may come
  // many ticks later, when the phase of the two clocks moves it out of range.
  localparam longint SLIP_SEEN = 24;
  localparam longint LOAD_SEEN = 48;

  // A load is taken from the capture 14 edges before it was applied, so it
  // may be off by edges lost since then and by nothing else
  localparam longint LOAD_EDGES = 14;

  function automatic bit single_edge();
    return gap_lost.size() > 0 && gap_lost[gap_lost.size() - 1] == 1;
  endfunction

  function automatic void check_slip_start();
    longint since;
    since = gap_end.size() > 0 ? adc_edges - gap_end[gap_end.size() - 1] : adc_edges;
    slip_start = adc_edges;
    if (single_edge()) begin
      single_edge_slips++;
      return;
    end
    if (since > worst_seen) worst_seen = since;
    if (since > SLIP_SEEN) begin
      lone_slips++;
      if (lone_slips < 4) $display("slip started at %0t, %0d edges after the last gap", $realtime, since);
    end
  endfunction

  function automatic void check_load(input longint error);
    longint lost;
    longint since;
    bit ok;
    lost = 0;
    ok = (error <= PERIOD_PS32 + 32) && (error >= -PERIOD_PS32 - 32);
    for (int g = gap_end.size() - 1; g >= 0 && gap_end[g] > adc_edges - LOAD_EDGES; g--) begin
      lost += gap_lost[g];
      if (error + lost * PERIOD_PS32 <= PERIOD_PS32 + 32 && error + lost * PERIOD_PS32 >= -PERIOD_PS32 - 32) ok = 1;
    end
    if (!ok) begin
      bad_loads++;
      if (bad_loads < 4) $display("load at %0t is %0.2f periods from the reference", $realtime, real'(error) / PERIOD_PS32);
    end
    since = gap_end.size() > 0 ? adc_edges - gap_end[gap_end.size() - 1] : adc_edges;
    if (single_edge()) return;
    if (adc_edges - slip_start > worst_load) worst_load = adc_edges - slip_start;
    if (since > LOAD_SEEN) begin
      late_loads++;
      if (late_loads < 4) $display("load at %0t, %0d edges after the last gap", $realtime, since);
    end
  endfunction

  // Check every sample time against the reference time of its edge, and
  // while a slip waits for its load, that the time runs on as counted
  int passed = 0;
  int failed = 0;
  int slips = 0;
  bit checking = 0;
  longint worst = 0;
  longint edges = 0;
  bit     pending_last = 0;
  bit     reset_last = 0;
  longint own_last = 0;
  always @(posedge clk) begin
    longint true_ps32;
    longint own_ps32;
    longint error;
    adc_edges++;
    true_ps32 = ref_total_ps * 32 + longint'(($realtime - ref_edge_time) * 32.0 / 1000.0);
    own_ps32 = longint'(sample_seconds) * SECOND_PS32 + longint'(sample_picoseconds);
    error = own_ps32 - true_ps32;
    if (slip) slips++;
    if (rst_n && reset_last) begin
      if (slip_pending && !pending_last && load_checks) check_slip_start();
      if (slip && load_checks) check_load(error);
      if ((pending_last && !slip && own_ps32 != own_last + PERIOD_PS32)
          || slip != (pending_last && !slip_pending)) begin
        count_errors++;
        if (count_errors < 4) $display("at %0t: slip %0b, pending %0b to %0b, time stepped by %0d/32 ps", $realtime,
                                       slip, pending_last, slip_pending, own_ps32 - own_last);
      end
    end
    pending_last = slip_pending;
    reset_last = rst_n;
    own_last = own_ps32;
    if (checking && time_valid) begin
      edges++;
      if (error < 0) error = -error;
      if (error > worst) worst = error;
      if (error > PERIOD_PS32 + 32) begin
        failed++;
        if (failed < 5) $display("FAIL at %0t: error %0d/32 ps", $realtime, error);
      end
    end
  end

  task automatic expect_result(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Drop a number of clk_adc edges, keeping the phase
  task automatic lose_edges(input int count);
    @(negedge clk);
    gap = 1;
    #(longint'(count) * HALF_NUM / 4 + HALF_NUM / 8 - 1000);
    gap = 0;
    gap_end.push_back(adc_edges + 1);
    gap_lost.push_back(count);
  endtask

  localparam int PAIR_FIRST [4] = '{5, 8, 9, 12};
  localparam int PAIR_BETWEEN [7] = '{2, 5, 9, 13, 16, 20, 28};

  // Gaps of every length at random phases of the reference. Each must give
  // exactly one slip within 64 cycles, and from that slip on every sample
  // time must be within a period of the reference.
  task automatic sweep_gaps(input int shortest, input int longest, input int cases);
    int latency;
    int worst_latency;
    int bad_cases;
    int slips_expected;
    for (int count = shortest; count <= longest; count++) begin
      worst_latency = 0;
      bad_cases = 0;
      for (int n = 0; n < cases; n++) begin
        checking = 0;
        slips_expected = slips + 1;
        lose_edges(count);
        latency = 0;
        while (slips != slips_expected && latency < 64) begin
          @(posedge clk);
          latency++;
        end
        checking = 1;
        if (latency > worst_latency) worst_latency = latency;
        repeat (1000 + $urandom_range(0, 1023)) @(posedge clk);
        if (slips != slips_expected) begin
          bad_cases++;
          if (bad_cases < 3) $display("gap of %0d edges at %0t: %0d slips", count, $realtime, slips - slips_expected + 1);
          slips = slips_expected;
        end
      end
      $display("gap of %0d edges: slip within %0d cycles", count, worst_latency);
      expect_result(bad_cases == 0, $sformatf("one slip for each gap of %0d edges (%0d of %0d cases wrong)", count, bad_cases, cases));
    end
  endtask

  // Two gaps close together at random phases of the reference, then a quiet
  // run. Each pair must give at least one slip and at most one a gap, each
  // load must pass the load check, and from 64 cycles after the second gap
  // every sample time must be within a period of the reference.
  task automatic sweep_gap_pairs(input int first, input int between, input int shortest, input int longest,
                                 input int most, input int cases);
    int bad_cases;
    int slips_before;
    for (int second = shortest; second <= longest; second++) begin
      bad_cases = 0;
      for (int n = 0; n < cases; n++) begin
        checking = 0;
        slips_before = slips;
        lose_edges(first);
        repeat (between) @(posedge clk);
        lose_edges(second);
        repeat (64) @(posedge clk);
        checking = 1;
        repeat (1000 + $urandom_range(0, 1023)) @(posedge clk);
        if (slips - slips_before < 1 || slips - slips_before > most) begin
          bad_cases++;
          if (bad_cases < 3) $display("gaps of %0d and %0d edges %0d apart at %0t: %0d slips", first, second, between,
                                      $realtime, slips - slips_before);
        end
      end
      expect_result(bad_cases == 0, $sformatf("1 to %0d slips for gaps of %0d and %0d edges %0d apart (%0d of %0d cases wrong)",
                                              most, first, second, between, bad_cases, cases));
    end
  endtask

  initial begin
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (30) @(posedge clk);
    expect_result(time_valid, "time_valid after 30 cycles");
    checking = 1;

    // Steady state across a second boundary
    repeat (120000) @(posedge clk);
    expect_result(slips == 0, $sformatf("no slip in steady state (%0d)", slips));
    expect_result(sample_seconds == 32'd42, "seconds stepped");
    $display("steady state: worst error %0d/32 ps over %0d edges", worst, edges);

    // Two lost edges: a slip, then back in step
    checking = 0;
    @(negedge clk);
    gap = 1;
    #(24_414_062);
    gap = 0;
    repeat (40) @(posedge clk);
    expect_result(slips == 1, $sformatf("one slip after lost edges (%0d)", slips));
    checking = 1;
    worst = 0;
    repeat (20000) @(posedge clk);
    expect_result(slips == 1, "no further slip");

    // Reference jumps by 2.5 periods: a slip at the next arrival
    checking = 0;
    jump_ps = 31_000;
    repeat (40) @(posedge clk);
    expect_result(slips == 2, $sformatf("slip for a jump over one period (%0d)", slips));
    checking = 1;
    repeat (20000) @(posedge clk);
    expect_result(slips == 2, "no further slip after the jump");
    $display("after reloads: worst error %0d/32 ps", worst);

    // A reset clears the time and it comes back
    @(negedge clk);
    rst_n = 1'b0;
    checking = 0;
    repeat (8) @(posedge clk);
    expect_result(!time_valid && sample_seconds == 0, "reset clears the time");
    @(negedge clk);
    rst_n = 1'b1;
    repeat (30) @(posedge clk);
    expect_result(time_valid, "time_valid again");
    checking = 1;
    repeat (5000) @(posedge clk);
    expect_result(slips == 2, "no slip after the reset");

    // Gaps of lost edges
    worst = 0;
    load_checks = 1;
    sweep_gaps(2, 32, 128);
    $display("after gaps: worst error %0d/32 ps", worst);

    // Two gaps close together: 8 edges, 16 running, 5 more, and 9, 13 and 3,
    // then second gaps of 1 to 16 edges after first gaps of 5 to 12
    worst = 0;
    sweep_gap_pairs(8, 16, 5, 5, 2, 128);
    sweep_gap_pairs(9, 13, 3, 3, 2, 128);
    foreach (PAIR_FIRST[f]) begin
      foreach (PAIR_BETWEEN[b]) sweep_gap_pairs(PAIR_FIRST[f], PAIR_BETWEEN[b], 1, 16, 2, 8);
    end
    $display("after pairs of gaps: worst error %0d/32 ps", worst);
    $display("slips started within %0d edges of a gap, loads within %0d edges of their start, %0d slips after a single lost edge",
             worst_seen, worst_load, single_edge_slips);
    expect_result(bad_loads == 0, $sformatf("every load matches the reference (%0d wrong)", bad_loads));
    expect_result(lone_slips == 0, $sformatf("every slip starts within %0d edges of a gap (%0d late)", SLIP_SEEN, lone_slips));
    expect_result(late_loads == 0, $sformatf("every load within %0d edges of a gap (%0d late)", LOAD_SEEN, late_loads));
    expect_result(count_errors == 0, $sformatf("the time runs as counted until the load of each slip (%0d wrong)", count_errors));

    // Tick count bits 0.8, 2.0 and 1.2 ns late: after each of 64 loads at
    // random phases, 1,000 ticks in locked running give no slip
    load_checks = 0;
    bit_delay_fs = '{800_000, 2_000_000, 1_200_000};
    begin
      int false_slips;
      false_slips = 0;
      for (int n = 0; n < 64; n++) begin
        int slips_before;
        @(negedge clk);
        rst_n = 1'b0;
        checking = 0;
        repeat (8 + $urandom_range(0, 95)) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (40) @(posedge clk);
        slips_before = slips;
        checking = 1;
        repeat (8200) @(posedge clk);
        if (slips != slips_before) begin
          false_slips++;
          if (false_slips < 4) $display("%0d slips in locked running after the load of reset %0d, bits skewed", slips - slips_before, n);
        end
      end
      expect_result(false_slips == 0, $sformatf("no slip with the tick count bits skewed by 1.2 ns (%0d of 64 loads)", false_slips));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
