// Clock monitor unit testbench: hold from reset, loss after a stop, release after a run
`timescale 1ns/1ps
module ddc_clock_monitor_tb;

  logic clk_adc = 1'b0;
  logic clk_ref = 1'b0;
  logic rst_adc_port_n = 1'b0;
  logic rst_ref_n = 1'b0;
  logic loss_hold;
  bit   running = 1;
  real  phase_ns = 0.0;

  ddc_clock_monitor dut (.*);

  initial begin
    void'($value$plusargs("phase_ns=%f", phase_ns));
    #(phase_ns);
    forever begin
      #6.1035;
      if (running) clk_adc = !clk_adc;
    end
  end
  always #50 clk_ref = !clk_ref;

  int passed = 0;
  int failed = 0;

  task automatic expect_result(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Time from now until loss_hold reaches the level, in ns
  task automatic time_to(input bit level, input real limit, output real took);
    real start;
    start = $realtime;
    while (loss_hold != level && ($realtime - start) < limit) @(posedge clk_ref);
    #1;
    took = $realtime - start;
  endtask

  real took;

  initial begin
    #30;
    rst_adc_port_n = 1'b1;
    #300;
    expect_result(loss_hold, "hold while clk_ref is in reset");
    rst_ref_n = 1'b1;
    time_to(1'b0, 5000.0, took);
    $display("release after reset: %0.0f ns", took);
    expect_result(took > 1500.0 && took < 2200.0, "release after 16 moves");

    // A stop of 250 ns is not a loss
    #333;
    running = 0;
    #250;
    running = 1;
    time_to(1'b1, 1000.0, took);
    expect_result(!loss_hold, "short stop ignored");

    // A stop of 2 us is a loss within 500 to 800 ns (4 samples plus the synchroniser)
    #1000;
    running = 0;
    time_to(1'b1, 2000.0, took);
    $display("loss after stop: %0.0f ns", took);
    expect_result(loss_hold && took > 500.0 && took < 800.0, "loss after 4 samples without a move");
    #1500;
    running = 1;
    time_to(1'b0, 5000.0, took);
    $display("release after restart: %0.0f ns", took);
    expect_result(took > 1500.0 && took < 2200.0, "release after 16 moves");

    // The port reset stops the activity count
    #1000;
    rst_adc_port_n = 1'b0;
    time_to(1'b1, 2000.0, took);
    expect_result(loss_hold, "port reset seen as a loss");
    rst_adc_port_n = 1'b1;
    time_to(1'b0, 5000.0, took);
    expect_result(!loss_hold, "release after the port reset");

    // A clk_ref reset sets the hold again
    rst_ref_n = 1'b0;
    #1;
    expect_result(loss_hold, "hold from rst_ref_n");
    #400;
    rst_ref_n = 1'b1;
    time_to(1'b0, 5000.0, took);
    expect_result(took > 1500.0 && took < 2200.0, "release after the clk_ref reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
