// Reference time unit testbench: steps, second wrap, PPS edges and the seconds handshake
`timescale 1ns/1ps
module ddc_timebase_ref_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ref_pps = 1'b1;
  logic [31:0] pps_seconds = 32'd77;
  logic pps_seconds_request = 1'b0;
  logic pps_seconds_ack;
  logic [31:0] ref_seconds;
  logic [39:0] ref_picoseconds;
  logic [2:0] ref_tick;
  logic [2:0] tick_gray;

  ddc_timebase_ref dut (.*);

  always #50 clk = !clk;

  int passed = 0;
  int failed = 0;

  task automatic expect_result(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s: %0d s %0d ps", what, ref_seconds, ref_picoseconds);
    end
  endtask

  // Every edge steps 100,000 ps or restarts the second, and steps the tick
  // number, whose Gray copy always matches it
  longint expected;
  logic [2:0] last_tick;
  int     step_errors = 0;
  int     tick_errors = 0;
  bit     free_running = 0;
  always @(negedge clk) begin
    if (free_running) begin
      expected = (longint'(ref_seconds) * 64'd1_000_000_000_000 + longint'(ref_picoseconds));
      if (ref_tick != last_tick + 3'd1) step_errors++;
    end
    if (tick_gray != (ref_tick ^ (ref_tick >> 1))) tick_errors++;
    last_tick = ref_tick;
  end
  longint previous;
  always @(negedge clk) begin
    if (free_running && previous != 0 && expected != previous + 100_000) step_errors++;
    previous = free_running ? expected : 0;
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    expect_result(ref_seconds == 0 && ref_picoseconds == 300_000, "PPS high from reset is not an edge");

    // Seconds handshake, then a PPS held high for 3 cycles
    ref_pps = 1'b0;
    pps_seconds_request = 1'b1;
    while (!pps_seconds_ack) @(negedge clk);
    pps_seconds_request = 1'b0;
    while (pps_seconds_ack) @(negedge clk);
    pps_seconds = 32'hFFFF_FFFF;
    ref_pps = 1'b1;
    repeat (3) @(negedge clk);
    expect_result(ref_seconds == 77 && ref_picoseconds == 200_000, "PPS loads the written seconds");
    ref_pps = 1'b0;
    @(negedge clk);
    ref_pps = 1'b1;
    @(negedge clk);
    ref_pps = 1'b0;
    expect_result(ref_seconds == 78 && ref_picoseconds == 0, "second PPS steps by one");

    // A whole second without PPS
    free_running = 1;
    repeat (10_000_010) @(negedge clk);
    expect_result(ref_seconds == 79 && ref_picoseconds == 1_000_000, "second wraps without PPS");
    expect_result(step_errors == 0, $sformatf("every edge steps once (%0d errors)", step_errors));
    expect_result(tick_errors == 0, $sformatf("the Gray tick count matches the tick number (%0d errors)", tick_errors));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
