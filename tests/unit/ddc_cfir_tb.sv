// Compensation FIR unit testbench: outputs and their timing against a model
`timescale 1ns/1ps

module ddc_cfir_tb;
  import ddc_pkg::*;

  localparam real PERIOD_NS = 12.207;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        restart = 1'b0;
  logic [3:0]  decim_log2 = 4'd4;
  logic [7:0]  fir_taps = 8'd1;
  logic [7:0]  phase;
  logic [15:0] coefficient;
  logic        cic_valid = 1'b0;
  logic [15:0] cic_i = '0;
  logic [15:0] cic_q = '0;
  logic [TAG_WIDTH-1:0]  cic_tag = '0;
  logic        fir_valid;
  logic [15:0] fir_i;
  logic [15:0] fir_q;
  logic [TAG_WIDTH-1:0]  fir_tag;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  ddc_cfir dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .restart    (restart),
    .decim_log2 (decim_log2),
    .fir_taps   (fir_taps),
    .phase      (phase),
    .coefficient(coefficient),
    .cic_valid  (cic_valid),
    .cic_i      (cic_i),
    .cic_q      (cic_q),
    .cic_tag    (cic_tag),
    .fir_valid  (fir_valid),
    .fir_i      (fir_i),
    .fir_q      (fir_q),
    .fir_tag    (fir_tag)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  // Cycle counter and phase, as the sequencer gives them
  int         cycle = 0;
  logic [9:0] count = '0;
  int         decimation = 16;

  assign phase = 8'(int'(count) % decimation);

  // Coefficient memory with the two-cycle read of the shared SRAM
  logic [15:0] coefficient_memory [256];
  logic        bank = 1'b0;
  logic [7:0]  coefficient_address;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    count <= count + 10'd1;
    coefficient_address <= {bank, phase[6:0]};
    coefficient <= coefficient_memory[coefficient_address];
  end

  // Session state: CIC outputs since the restart and the expected FIR outputs
  typedef struct {
    int          due;
    logic [15:0] i;
    logic [15:0] q;
    logic [TAG_WIDTH-1:0]  tag;
  } expected_t;

  int          latency = 1;
  int          restart_cycle = 0;
  int          taps = 1;
  int          outputs_seen = 0;
  int          outputs_saturated = 0;
  bit          extremes = 1'b0;
  bit          generating = 1'b1;
  logic [15:0] history_i [$];
  logic [15:0] history_q [$];
  expected_t   expected [$];
  logic [15:0] pending_i [int];
  logic [15:0] pending_q [int];
  logic [TAG_WIDTH-1:0]  pending_tag [int];

  function automatic logic [15:0] saturate(input longint value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  function automatic logic [15:0] draw_value();
    if (extremes) begin
      case ($urandom_range(3))
        0: return 16'h7fff;
        1: return 16'h8000;
        2: return 16'h8001;
        default: return 16'($urandom);
      endcase
    end
    return 16'($urandom);
  endfunction

  // Expected output for the newest CIC output of the session
  function automatic expected_t model_output(input int due, input logic [TAG_WIDTH-1:0] tag);
    expected_t result;
    longint sum_i;
    longint sum_q;
    int newest;
    sum_i = 0;
    sum_q = 0;
    newest = history_i.size() - 1;
    for (int k = 0; k < taps; k++) begin
      if (newest - k >= 0) begin
        sum_i += longint'($signed(coefficient_memory[{bank, 7'(k)}])) * longint'($signed(history_i[newest - k]));
        sum_q += longint'($signed(coefficient_memory[{bank, 7'(k)}])) * longint'($signed(history_q[newest - k]));
      end
    end
    result.due = due;
    result.i = saturate((sum_i + 16384) >>> 15);
    result.q = saturate((sum_q + 16384) >>> 15);
    result.tag = tag;
    return result;
  endfunction

  // CIC emulation: the output of the instant in cycle u comes in cycle u + latency,
  // and the pass starts at the first phase 0 after it
  always @(posedge clk) begin
    int next_cycle;
    int instant;
    int pass_start;
    expected_t item;
    next_cycle = cycle + 1;
    cic_valid <= 1'b0;
    if (rst_n && generating && (int'(count) % decimation) == decimation - 1 && cycle >= restart_cycle) begin
      logic [15:0] value_i;
      logic [15:0] value_q;
      logic [TAG_WIDTH-1:0]  tag;
      instant = cycle;
      value_i = draw_value();
      value_q = draw_value();
      tag = TAG_WIDTH'((cycle - restart_cycle + 1) / decimation);
      history_i.push_back(value_i);
      history_q.push_back(value_q);
      pass_start = instant + latency + 1;
      while ((pass_start - restart_cycle) % decimation != 0) begin
        pass_start++;
      end
      item = model_output(pass_start + taps + 7, tag);
      expected.push_back(item);
      pending_i[instant + latency] = value_i;
      pending_q[instant + latency] = value_q;
      pending_tag[instant + latency] = tag;
    end
    if (pending_i.exists(next_cycle)) begin
      cic_valid <= 1'b1;
      cic_i <= pending_i[next_cycle];
      cic_q <= pending_q[next_cycle];
      cic_tag <= pending_tag[next_cycle];
      pending_i.delete(next_cycle);
      pending_q.delete(next_cycle);
      pending_tag.delete(next_cycle);
    end
  end

  // Output monitor, half a cycle after the edge
  always @(negedge clk) begin
    if (rst_n) begin
      if (expected.size() > 0 && expected[0].due == cycle) begin
        check(fir_valid === 1'b1, $sformatf("output due in cycle %0d", cycle));
        check(fir_i === expected[0].i && fir_q === expected[0].q,
              $sformatf("output %0d: got %h %h, expected %h %h", outputs_seen, fir_i, fir_q, expected[0].i, expected[0].q));
        check(fir_tag === expected[0].tag, $sformatf("tag in cycle %0d", cycle));
        if (fir_i == 16'h7fff || fir_i == 16'h8000 || fir_q == 16'h7fff || fir_q == 16'h8000) begin
          outputs_saturated++;
        end
        void'(expected.pop_front());
        outputs_seen++;
      end else begin
        check(fir_valid === 1'b0, $sformatf("no output expected in cycle %0d", cycle));
      end
    end
  end

  // Starts a session at the next count 0 with a restart pulse there
  task automatic start_session(input int log2, input int tap_count, input int cic_latency,
                               input bit coefficient_bank, input bit extreme_values);
    while (count != 10'd1023) begin
      @(negedge clk);
    end
    @(posedge clk);
    #1;
    // count is 0 in this cycle: the load cycle
    decim_log2 = 4'(log2);
    decimation = 1 << log2;
    fir_taps = 8'(tap_count);
    taps = tap_count;
    latency = cic_latency;
    bank = coefficient_bank;
    extremes = extreme_values;
    restart_cycle = cycle;
    restart = 1'b1;
    history_i.delete();
    history_q.delete();
    pending_i.delete();
    pending_q.delete();
    pending_tag.delete();
    while (expected.size() > 0 && expected[expected.size() - 1].due > cycle) begin
      void'(expected.pop_back());
    end
    @(posedge clk);
    #1;
    restart = 1'b0;
  endtask

  task automatic run_outputs(input int outputs);
    repeat (outputs * decimation) @(posedge clk);
  endtask

  initial begin
    for (int word = 0; word < 256; word++) begin
      coefficient_memory[word] = 16'($urandom);
    end
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    start_session(4, 16, 1, 1'b0, 1'b0);
    run_outputs(40);
    start_session(4, 5, 16, 1'b1, 1'b0);
    run_outputs(30);
    start_session(4, 16, 17, 1'b0, 1'b1);
    run_outputs(40);
    start_session(8, 128, 511, 1'b1, 1'b0);
    run_outputs(12);
    start_session(8, 128, 100, 1'b0, 1'b1);
    run_outputs(8);
    start_session(6, 1, 40, 1'b1, 1'b1);
    run_outputs(20);
    start_session(5, 32, 5, 1'b0, 1'b0);
    run_outputs(10);
    // Restart with passes and outputs in flight
    start_session(5, 32, 31, 1'b0, 1'b0);
    run_outputs(40);
    generating = 1'b0;
    run_outputs(4);

    check(expected.size() == 0, "all expected outputs seen");
    check(outputs_saturated > 10, "saturation reached");
    $display("outputs checked: %0d, saturated: %0d", outputs_seen, outputs_saturated);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(PERIOD_NS * 400000);
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
