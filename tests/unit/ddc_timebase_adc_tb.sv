// Sample time unit testbench: error against a driven reference time, lost edges, jumps, reset and gaps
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
  logic        ref_toggle = 1'b0;
  logic [31:0] sample_seconds;
  logic [44:0] sample_picoseconds;
  logic        time_valid;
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
      ref_toggle <= !ref_toggle;
      #(REF_HALF);
      clk_ref = 1'b0;
    end
  end

  // Check every sample time against the reference time of its edge
  int passed = 0;
  int failed = 0;
  int slips = 0;
  bit checking = 0;
  longint worst = 0;
  longint edges = 0;
  always @(posedge clk) begin
    longint true_ps32;
    longint own_ps32;
    longint error;
    true_ps32 = ref_total_ps * 32 + longint'(($realtime - ref_edge_time) * 32.0 / 1000.0);
    own_ps32 = longint'(sample_seconds) * SECOND_PS32 + longint'(sample_picoseconds);
    error = own_ps32 - true_ps32;
    if (slip) slips++;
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
  endtask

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
    sweep_gaps(2, 32, 128);
    $display("after gaps: worst error %0d/32 ps", worst);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
