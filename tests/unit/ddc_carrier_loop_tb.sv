// Carrier loop unit testbench: trims against a reference model, and latency
`timescale 1ns/1ps

module ddc_carrier_loop_tb;

  localparam real PERIOD_NS = 12.207;
  localparam int LATENCY_LIMIT = 24;
  localparam int TIMEOUT_CYCLES = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        restart = 1'b0;
  logic [15:0] loop_control = '0;
  logic        sample_valid = 1'b0;
  logic [15:0] sample_i = '0;
  logic [15:0] sample_q = '0;
  logic [47:0] frequency_trim;
  logic [47:0] phase_trim;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  ddc_carrier_loop dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .loop_control  (loop_control),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .frequency_trim(frequency_trim),
    .phase_trim    (phase_trim)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Reference model
  logic signed [15:0] model_previous_i;
  logic signed [15:0] model_previous_q;
  logic [47:0]        model_frequency;
  logic [47:0]        model_phase;

  function automatic logic signed [15:0] saturate(input longint value);
    if (value > 32767) begin
      return 16'sh7fff;
    end
    if (value < -32768) begin
      return 16'sh8000;
    end
    return 16'(value);
  endfunction

  task automatic model_clear();
    model_previous_i = '0;
    model_previous_q = '0;
    model_frequency = '0;
    model_phase = '0;
  endtask

  task automatic model_step(input logic signed [15:0] gi, input logic signed [15:0] gq);
    longint cross_product;
    logic signed [15:0] error_frequency;
    logic signed [15:0] error_phase;
    logic signed [47:0] wide_frequency;
    logic signed [47:0] wide_phase;
    int gain_frequency;
    int gain_phase;
    int gain_integral;

    gain_frequency = int'(loop_control[7:4]);
    gain_phase = int'(loop_control[11:8]);
    gain_integral = int'(loop_control[15:12]);
    cross_product = longint'(model_previous_i) * longint'(gq) - longint'(model_previous_q) * longint'(gi);
    error_frequency = saturate(cross_product >>> 15);
    error_phase = (gi >= 0) ? gq : saturate(-longint'(gq));
    wide_frequency = 48'(error_frequency);
    wide_phase = 48'(error_phase);
    if (loop_control[0]) begin
      model_frequency = model_frequency + (wide_frequency <<< (24 - gain_frequency))
                        + (wide_phase <<< (24 - gain_integral));
      model_phase = wide_phase <<< (32 - gain_phase);
    end else begin
      model_frequency = '0;
      model_phase = '0;
    end
    model_previous_i = gi;
    model_previous_q = gq;
  endtask

  // Stimulus helpers: inputs change half a cycle after the rising edge
  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
    #(PERIOD_NS / 2.0);
  endtask

  task automatic pulse_restart();
    restart = 1'b1;
    idle(1);
    restart = 1'b0;
    model_clear();
  endtask

  task automatic drive_sample(input logic signed [15:0] gi, input logic signed [15:0] gq);
    sample_valid = 1'b1;
    sample_i = gi;
    sample_q = gq;
    model_step(gi, gq);
    idle(1);
    sample_valid = 1'b0;
  endtask

  // Sends one output and returns the cycles until the trims reach the NCO,
  // counting the NCO's input register, or -1 if they never match the model
  task automatic timed_sample(input logic signed [15:0] gi, input logic signed [15:0] gq,
                              output int latency);
    int cycles;
    drive_sample(gi, gq);
    latency = -1;
    for (cycles = 1; cycles <= TIMEOUT_CYCLES; cycles++) begin
      if (frequency_trim == model_frequency && phase_trim == model_phase) begin
        latency = cycles + 1;
        break;
      end
      idle(1);
    end
  endtask

  // Draws an output whose trims differ from the current ones
  task automatic draw_sample(output logic signed [15:0] gi, output logic signed [15:0] gq);
    logic signed [15:0] keep_i;
    logic signed [15:0] keep_q;
    logic [47:0]        keep_frequency;
    logic [47:0]        keep_phase;
    keep_i = model_previous_i;
    keep_q = model_previous_q;
    keep_frequency = model_frequency;
    keep_phase = model_phase;
    do begin
      gi = 16'($urandom);
      gq = 16'($urandom);
      model_previous_i = keep_i;
      model_previous_q = keep_q;
      model_frequency = keep_frequency;
      model_phase = keep_phase;
      model_step(gi, gq);
    end while (model_frequency == keep_frequency || model_phase == keep_phase);
    model_previous_i = keep_i;
    model_previous_q = keep_q;
    model_frequency = keep_frequency;
    model_phase = keep_phase;
  endtask

  // One run at a given output spacing
  task automatic run_spacing(input int decimation, input int outputs);
    int latency;
    int worst;
    logic signed [15:0] gi;
    logic signed [15:0] gq;
    worst = 0;
    pulse_restart();
    check(frequency_trim == '0 && phase_trim == '0, $sformatf("R=%0d trims cleared by restart", decimation));
    for (int n = 0; n < outputs; n++) begin
      draw_sample(gi, gq);
      timed_sample(gi, gq, latency);
      check(latency > 0, $sformatf("R=%0d output %0d trims match the model", decimation, n));
      check(latency <= LATENCY_LIMIT, $sformatf("R=%0d output %0d latency %0d", decimation, n, latency));
      if (latency > worst || latency < 0) begin
        worst = (latency < 0) ? TIMEOUT_CYCLES : latency;
      end
      if (latency > 0 && latency - 1 < decimation) begin
        idle(decimation - latency + 1);
      end
    end
    $display("FIGURE carrier_loop_latency_cycles %0d", worst);
    $display("R=%0d worst latency %0d cycles", decimation, worst);
  endtask

  // Back-to-back outputs, as for a repeat
  task automatic run_repeat();
    logic signed [15:0] gi;
    logic signed [15:0] gq;
    gi = 16'sd12000;
    gq = -16'sd9000;
    drive_sample(gi, gq);
    drive_sample(gi, gq);
    idle(20);
    check(frequency_trim == model_frequency && phase_trim == model_phase, "repeat handled as a second output");
  endtask

  // Extremes: full-scale cross_product products and the negation of -32768
  task automatic run_extremes();
    drive_sample(16'sh8000, 16'sh7fff);
    drive_sample(16'sh8000, 16'sh8000);
    drive_sample(16'sh7fff, 16'sh8000);
    drive_sample(-16'sd1, 16'sh8000);
    idle(20);
    check(frequency_trim == model_frequency && phase_trim == model_phase, "saturation extremes");
  endtask

  initial begin
    model_clear();
    idle(4);
    rst_n = 1'b1;
    idle(2);

    // Disabled loop keeps both trims at zero
    loop_control = 16'h5a70;
    for (int n = 0; n < 6; n++) begin
      drive_sample(16'($urandom), 16'($urandom));
    end
    idle(20);
    check(frequency_trim == '0 && phase_trim == '0, "disabled loop gives zero trims");

    // Enabled at several gains
    loop_control = 16'h3441;
    run_spacing(16, 40);
    loop_control = 16'hc0f1;
    run_spacing(256, 12);
    loop_control = 16'h0001;
    run_repeat();
    loop_control = 16'hf9f1;
    run_extremes();

    // Restart clears the trims and the previous output
    pulse_restart();
    check(frequency_trim == '0 && phase_trim == '0, "restart clears the trims");
    drive_sample(16'sd1000, 16'sd2000);
    idle(20);
    check(frequency_trim == model_frequency && phase_trim == model_phase, "first output after a restart");

    // Disabling clears the trims
    loop_control = 16'h3440;
    idle(2);
    check(frequency_trim == '0 && phase_trim == '0, "disabling clears the trims");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(PERIOD_NS * 200000);
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
