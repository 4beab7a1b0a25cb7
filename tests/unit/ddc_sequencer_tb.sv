// Sequencer testbench: counter, evaluations, loads, restarts, stops and gate timing
`timescale 1ns/1ps

module ddc_sequencer_tb;
  import ddc_pkg::*;

  localparam int NC = NUM_CHANNELS;
  localparam real PERIOD_NS = 12.207;
  localparam int EVALUATION_LATENCY = 560;

  logic clk = 1'b0;
  logic rst_adc_n = 1'b0;
  logic rst_n;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  ddc_reset_sync u_reset (.clk(clk), .rst_in_n(rst_adc_n), .test_mode(1'b0), .rst_out_n(rst_n));

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL at %0t: %s", $time, what);
      end
    end
  endtask

  // Design under test
  logic          config_valid = 1'b0;
  logic          config_updated = 1'b0;
  logic [3:0]    decim_log2 = 4'd4;
  logic [7:0]    fir_taps = 8'd5;
  logic          coefficient_bank = 1'b0;
  logic          time_valid = 1'b0;
  logic          slip = 1'b0;
  logic          evaluation_done = 1'b0;
  logic [NC-1:0] run_level = '0;
  logic [NC-1:0] packet_busy = '0;
  logic [NC-1:0] restart_request = '0;
  logic [9:0]    cycle_count;
  logic [7:0]    phase;
  logic          load;
  logic          evaluate;
  logic [NC-1:0] channel_restart;
  logic [8*NC-1:0] run_fir_taps;
  logic [NC-1:0] gate_enable;
  logic [NC-1:0] channel_running;
  logic [NC-1:0] channel_stopping;
  logic [NC-1:0] run_ack;
  logic          coefficient_bank_active;
  logic          restart_slip;
  logic          output_instant;
  logic [1:0]    instant_tag;
  logic          coefficient_read_enable;
  logic [7:0]    coefficient_read_address;

  ddc_sequencer dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .config_valid            (config_valid),
    .config_updated          (config_updated),
    .mirror_decim_log2       (decim_log2),
    .mirror_fir_taps         (fir_taps),
    .mirror_coefficient_bank (coefficient_bank),
    .time_valid              (time_valid),
    .slip                    (slip),
    .evaluation_done         (evaluation_done),
    .run_level               (run_level),
    .packet_busy             (packet_busy),
    .restart_request         (restart_request),
    .cycle_count             (cycle_count),
    .phase                   (phase),
    .load                    (load),
    .evaluate                (evaluate),
    .channel_restart         (channel_restart),
    .gate_enable             (gate_enable),
    .channel_running         (channel_running),
    .channel_stopping        (channel_stopping),
    .run_ack                 (run_ack),
    .coefficient_bank_active (coefficient_bank_active),
    .restart_slip            (restart_slip),
    .output_instant          (output_instant),
    .instant_tag             (instant_tag),
    .coefficient_read_enable (coefficient_read_enable),
    .run_fir_taps            (run_fir_taps),
    .coefficient_read_address(coefficient_read_address)
  );

  // Channel clock gates: a latch open while the clock is low, as in the kit cell
  logic [NC-1:0] gate_latch = '0;
  logic [NC-1:0] clk_channel;

  always @(clk or gate_enable) begin
    if (!clk) begin
      gate_latch = gate_enable;
    end
  end

  assign clk_channel = gate_latch & {NC{clk}};

  // The first gated edge of a channel must take the restart of its load cycle
  bit [NC-1:0] gate_was_closed = '1;
  int          first_edge_restarts [NC];

  for (genvar c = 0; c < NC; c++) begin : g_gate_check
    always @(posedge clk_channel[c]) begin
      if (gate_was_closed[c]) begin
        check(channel_restart[c] && load && cycle_count == 10'd0,
              $sformatf("channel %0d first gated edge ends the load cycle", c));
        first_edge_restarts[c]++;
      end
      gate_was_closed[c] <= 1'b0;
    end
  end

  always @(posedge clk) begin
    for (int c = 0; c < NC; c++) begin
      if (!gate_enable[c]) begin
        gate_was_closed[c] <= 1'b1;
      end
    end
  end

  // Ephemeris model: done a fixed time after each start, and a start aborts
  int evaluation_timer = 0;
  int evaluations = 0;

  always @(posedge clk) begin
    evaluation_done <= 1'b0;
    if (!rst_n) begin
      evaluation_timer <= 0;
    end else if (evaluate) begin
      evaluation_timer <= EVALUATION_LATENCY;
      evaluations++;
    end else if (evaluation_timer == 1) begin
      evaluation_done <= 1'b1;
      evaluation_timer <= 0;
    end else if (evaluation_timer > 1) begin
      evaluation_timer <= evaluation_timer - 1;
    end
  end

  // Reference counter, phase and instants
  int   cycles_since_release = -1;
  int   loads = 0;
  int   evaluate_count_at_zero = 0;
  int   restarts [NC];
  logic [1:0] expect_tag = '0;
  logic [7:0] expect_pass_taps = 8'd1;

  always @(posedge clk) begin
    logic [7:0] mask;
    mask = 8'hff >> (4'd8 - decim_log2);
    if (!rst_n) begin
      cycles_since_release <= 0;
      expect_tag <= '0;
      expect_pass_taps <= 8'd1;
      check(cycle_count == 10'd0 && !load && !evaluate && gate_enable == '0, "outputs in reset");
    end else begin
      cycles_since_release <= cycles_since_release + 1;
      check(cycle_count == 10'(cycles_since_release), "cycle count");
      check(phase == (cycle_count[7:0] & mask), "phase");
      check(output_instant == (phase == mask), "output instant");
      check(instant_tag == expect_tag, "instant tag");
      if (output_instant) begin
        expect_tag <= expect_tag + 2'd1;
      end
      check(coefficient_read_address[6:0] == phase[6:0]
            && coefficient_read_address[7] == coefficient_bank_active, "coefficient address");
      // A pass reads the taps of the largest channel count in force at its phase 0,
      // and a channel takes its count at its restart
      check(coefficient_read_enable == (phase < expect_pass_taps), "coefficient read enable");
      if (phase == 8'd0) begin
        logic [7:0] largest;
        largest = run_fir_taps[7:0];
        for (int c = 1; c < NC; c++) begin
          if (run_fir_taps[8*c +: 8] > largest) begin
            largest = run_fir_taps[8*c +: 8];
          end
        end
        expect_pass_taps <= largest;
      end
      for (int c = 0; c < NC; c++) begin
        if (channel_restart[c]) begin
          check(run_fir_taps[8*c +: 8] == fir_taps, $sformatf("channel %0d takes the tap count at its restart", c));
        end
      end
      if (load) begin
        loads++;
        check(cycle_count == 10'd0, "load in a load cycle");
      end
      if (evaluate && cycle_count == 10'd0) begin
        evaluate_count_at_zero++;
      end
      check((channel_restart & ~gate_enable) == '0, "restart with the gate open");
      for (int c = 0; c < NC; c++) begin
        if (channel_restart[c]) begin
          restarts[c]++;
        end
      end
    end
  end

  // Bank swap only at phase 0
  logic bank_before = 1'b0;

  always @(posedge clk) begin
    bank_before <= coefficient_bank_active;
    if (rst_n && coefficient_bank_active != bank_before) begin
      check(phase == 8'd0, "bank swap at phase 0");
    end
  end

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_load();
    @(posedge clk iff (load == 1'b1));
  endtask

  initial begin
    int load_time;
    int restart_count;
    for (int c = 0; c < NC; c++) begin
      restarts[c] = 0;
      first_edge_restarts[c] = 0;
    end

    // Channel 0 runs from the release of reset
    run_level = 2'b01;
    wait_cycles(5);
    @(negedge clk);
    rst_adc_n = 1'b1;
    @(posedge clk iff rst_n);
    wait_cycles(20);
    @(negedge clk);
    config_valid = 1'b1;
    wait_cycles(30);
    @(negedge clk);
    time_valid = 1'b1;
    @(posedge clk iff evaluate);
    check(cycle_count < 10'd60, "first evaluation early in the first period");
    wait_load();
    check(cycles_since_release == 1024, "first load at count 0 of the second period");
    check(channel_restart == 2'b01 && restart_slip == 1'b0, "channel 0 restarts at the first load");
    check(evaluate, "evaluation starts in the load cycle");
    wait_cycles(2);
    check(run_ack == 2'b01 && channel_running == 2'b01 && gate_enable == 2'b01, "channel 0 running");

    // Channel 1 starts at the next load
    @(negedge clk);
    run_level = 2'b11;
    wait_cycles(20);
    check(run_ack == 2'b01 && gate_enable == 2'b01, "channel 1 waits for the load cycle");
    wait_load();
    check(channel_restart == 2'b10, "channel 1 restarts alone");
    wait_cycles(3);
    check(run_ack == 2'b11, "both acknowledged");

    // Coefficient bank swap
    @(negedge clk);
    coefficient_bank = 1'b1;
    wait_cycles(40);
    check(coefficient_bank_active, "bank swapped");

    // Slip while the evaluation of the period runs: a new one starts at once
    // and is loaded at the next load cycle
    @(posedge clk iff (cycle_count == 10'd300));
    @(negedge clk);
    slip = 1'b1;
    load_time = cycles_since_release;
    @(negedge clk);
    slip = 1'b0;
    check(evaluate, "extra evaluation right after a slip");
    wait_load();
    check(channel_restart == 2'b11 && restart_slip, "both restart after the slip");
    check(cycles_since_release - load_time < 1024 - 300 + 2, "restart at the next load cycle");
    wait_cycles(2);
    check(!restart_slip, "slip flag cleared after the restart");

    // Slip just before a load cycle: nothing from before the slip is loaded,
    // and the restart waits for the evaluation of the next load cycle
    @(posedge clk iff (cycle_count == 10'd900));
    @(negedge clk);
    slip = 1'b1;
    load_time = loads;
    restart_count = cycles_since_release;
    @(negedge clk);
    slip = 1'b0;
    check(evaluate, "extra evaluation right after the late slip");
    wait_cycles(200);
    check(loads == load_time, "no load of an evaluation from before the slip");
    wait_load();
    check(channel_restart == 2'b11 && restart_slip && cycles_since_release - restart_count == 2048 - 901,
          $sformatf("restart after the late slip at the second load cycle (%0d cycles)", cycles_since_release - restart_count));

    // Change of R and more taps while running, then fewer taps during a pass.
    // Every pass before the restart keeps the count of the last restart.
    wait_cycles(100);
    @(negedge clk);
    decim_log2 = 4'd6;
    fir_taps = 8'd64;
    @(posedge clk iff (phase == 8'd0));
    @(posedge clk iff (phase == 8'd10));
    @(negedge clk);
    fir_taps = 8'd40;
    @(posedge clk iff (phase == 8'd50));
    check(!coefficient_read_enable && run_fir_taps == {NC{8'd5}}, "the tap count holds until the restart");
    wait_load();
    check(channel_restart == 2'b11 && !restart_slip, "restart after a change of R");
    check(run_fir_taps == {NC{8'd40}}, "the restart takes the new tap count");
    @(posedge clk iff (phase == 8'd39));
    check(coefficient_read_enable, "a pass after the restart reads 40 taps");
    @(posedge clk iff (phase == 8'd40));
    check(!coefficient_read_enable, "and no more");
    check(channel_stopping == 2'b00, "no stop after the restart");

    // Stop channel 1 while its packet is open
    @(negedge clk);
    packet_busy = 2'b10;
    run_level = 2'b01;
    wait_cycles(6);
    check(channel_stopping == 2'b10 && gate_enable == 2'b11 && run_ack == 2'b11, "channel 1 stopping");
    wait_cycles(500);
    check(gate_enable == 2'b11, "gate open while the packet is open");
    @(negedge clk);
    packet_busy = 2'b00;
    wait_cycles(2);
    check(gate_enable == 2'b01 && run_ack == 2'b01 && channel_stopping == 2'b10, "channel 1 stopped, and opens no packet");

    // A run level that flips back while stopped starts the channel at the next load
    @(negedge clk);
    run_level = 2'b11;
    wait_cycles(6);
    @(negedge clk);
    run_level = 2'b01;
    restart_count = restarts[1];
    wait_load();
    check(channel_restart == 2'b10, "channel 1 starts once asked");
    check(run_ack == 2'b11, "channel 1 acknowledges the start");
    wait_cycles(10);
    check(restarts[1] == restart_count + 1 && gate_enable == 2'b01 && run_ack == 2'b01, "then stops again");

    // Jump of the delay with channel 1 stopping and its packet open: both restart,
    // and channel 1 stops once the restart has abandoned its packet
    @(negedge clk);
    run_level = 2'b11;
    wait_load();
    check(channel_restart == 2'b10, "channel 1 starts before the jump");
    @(negedge clk);
    packet_busy = 2'b10;
    run_level = 2'b01;
    wait_cycles(6);
    check(channel_stopping == 2'b10 && gate_enable == 2'b11, "channel 1 stopping before the jump");
    @(negedge clk);
    restart_request = 2'b11;
    wait_load();
    check(channel_restart == 2'b11, "a jump restarts the stopping channel with its packet open");
    @(negedge clk);
    restart_request = 2'b00;
    packet_busy = 2'b00;
    wait_cycles(2);
    check(gate_enable == 2'b01 && run_ack == 2'b01 && channel_stopping == 2'b10, "channel 1 stops after the jump, and opens no packet");

    // Reset while running: channel 0 restarts 1024 cycles after the release
    @(negedge clk);
    rst_adc_n = 1'b0;
    wait_cycles(10);
    @(negedge clk);
    rst_adc_n = 1'b1;
    wait_load();
    check(cycles_since_release == 1024 && channel_restart == 2'b01, "restart after a clk_adc reset");
    wait_cycles(3000);

    check(loads > 8 && evaluate_count_at_zero >= loads - 1, $sformatf("%0d loads, %0d evaluations", loads, evaluations));
    for (int c = 0; c < NC; c++) begin
      check(first_edge_restarts[c] == restarts[c] - 4,
            $sformatf("channel %0d: %0d gated starts, %0d restarts", c, first_edge_restarts[c], restarts[c]));
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
