// Ephemeris unit testbench: every result against the arithmetic of the specification
`timescale 1ns/1ps
module ddc_ephemeris_tb;
  import ddc_pkg::*;

  localparam int CASES = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #6.1035 clk = !clk;

  logic                        evaluate = 1'b0;
  logic [31:0]                 sample_seconds = '0;
  logic [44:0]                 sample_picoseconds = '0;
  logic [31:0]                 mirror_ephemeris_epoch = '0;
  logic [4:0]                  mirror_segment_length_log2 = '0;
  logic [4:0]                  mirror_segment_count = 5'd1;
  logic                        mirror_segment_bank = 1'b0;
  logic [48*NUM_CHANNELS-1:0]  mirror_freq_offset = '0;
  logic [32*NUM_CHANNELS-1:0]  mirror_carrier_factor = '0;
  logic                        segment_read_enable;
  logic [7:0]                  segment_read_address;
  logic [31:0]                 segment_read_data;
  logic                        evaluation_done;
  logic [63:0]                 eval_delay;
  logic [63:0]                 eval_delay_fs;
  logic [48*NUM_CHANNELS-1:0]  eval_frequency;
  logic [48*NUM_CHANNELS-1:0]  eval_rate;
  logic [64*NUM_CHANNELS-1:0]  eval_frequency_hz;
  logic                        segment_bank_active;

  ddc_ephemeris dut (.*);

  logic [31:0] segment_memory [256];
  logic [31:0] read_stage;

  // Segment memory with the wrapper's read timing
  always @(posedge clk) begin
    if (segment_read_enable) begin
      read_stage <= segment_memory[segment_read_address];
    end
    segment_read_data <= read_stage;
  end

  int passed = 0;
  int failed = 0;
  int cycles;
  int max_cycles = 0;

  // Case under test and its expected results
  logic [31:0] case_seconds;
  logic [44:0] case_picoseconds;
  logic [63:0] expected_delay;
  logic [63:0] expected_delay_fs;
  logic [48*NUM_CHANNELS-1:0] expected_frequency;
  logic [48*NUM_CHANNELS-1:0] expected_rate;
  logic [64*NUM_CHANNELS-1:0] expected_frequency_hz;
  logic expected_bank;

  // Reference arithmetic, with products wide enough to be exact
  task automatic model;
    logic [63:0] index;
    logic [31:0] index_saturated;
    logic [31:0] segment;
    logic [31:0] u;
    logic [63:0] c [4];
    logic [63:0] delay;
    logic [63:0] rate;
    logic [63:0] acceleration;
    logic signed [127:0] wide;
    logic [47:0] frequency;
    int base;
    if (case_seconds < mirror_ephemeris_epoch) begin
      index = 64'd0;
    end else begin
      index = 64'(case_seconds - mirror_ephemeris_epoch) * 64'd80000
            + 64'(case_picoseconds[44:5]) / 64'd12_500_000;
    end
    index_saturated = (index > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : index[31:0];
    segment = index_saturated >> mirror_segment_length_log2;
    if (segment > 32'(mirror_segment_count) - 1) segment = 32'(mirror_segment_count) - 1;
    u = index_saturated - (segment << mirror_segment_length_log2);
    base = 128 * int'(mirror_segment_bank) + 8 * int'(segment);
    for (int i = 0; i < 4; i++) c[i] = {segment_memory[base + 2*i + 1], segment_memory[base + 2*i]};
    delay = ((c[3] * 64'(u) + c[2]) * 64'(u) + c[1]) * 64'(u) + c[0];
    rate = (64'd3 * c[3] * 64'(u) + 64'd2 * c[2]) * 64'(u) + c[1];
    acceleration = 64'd6 * c[3] * 64'(u) + 64'd2 * c[2];
    wide = 128'($signed(delay)) * 128'sd390625000;
    expected_delay = delay;
    expected_delay_fs = 64'(wide >>> 37);
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      wide = 128'($signed(rate)) * $signed({96'd0, mirror_carrier_factor[32*ch +: 32]});
      frequency = mirror_freq_offset[48*ch +: 48] - 48'(wide >>> 18);
      expected_frequency[48*ch +: 48] = frequency;
      wide = 128'($signed(acceleration)) * $signed({96'd0, mirror_carrier_factor[32*ch +: 32]});
      expected_rate[48*ch +: 48] = -48'(wide >>> 28);
      wide = 128'($signed(frequency)) * 128'sd625;
      expected_frequency_hz[64*ch +: 64] = 64'(wide >>> 11);
    end
    expected_bank = mirror_segment_bank;
  endtask

  function automatic logic [63:0] random_coefficient(input int kind);
    logic [63:0] value;
    case (kind)
      0: value = {$urandom(), $urandom()};
      1: begin
        value = {$urandom(), $urandom()} >> $urandom_range(24, 63);
        if ($urandom_range(0, 1)) value = -value;
      end
      default: begin
        case ($urandom_range(0, 4))
          0: value = 64'd0;
          1: value = 64'd1;
          2: value = '1;
          3: value = 64'h8000_0000_0000_0000;
          default: value = 64'h7FFF_FFFF_FFFF_FFFF;
        endcase
      end
    endcase
    return value;
  endfunction

  // A random case: times around the epoch, at the ends of a second and of a period
  task automatic draw(input int n);
    logic [63:0] value;
    mirror_ephemeris_epoch = $urandom();
    case (n % 5)
      0: case_seconds = mirror_ephemeris_epoch + 32'($urandom_range(0, 50000));
      1: case_seconds = $urandom();
      2: case_seconds = mirror_ephemeris_epoch - 32'($urandom_range(1, 10));
      3: case_seconds = mirror_ephemeris_epoch + 32'($urandom_range(0, 3));
      default: begin
        case_seconds = $urandom();
        mirror_ephemeris_epoch = '0;
      end
    endcase
    case (n % 3)
      0: case_picoseconds = 45'({$urandom(), $urandom()} % 64'd32_000_000_000_000);
      1: case_picoseconds = 45'(64'd32_000_000_000_000 - 64'($urandom_range(1, 1000)));
      default: case_picoseconds = 45'(64'd400_000_000 * 64'($urandom_range(0, 79999)) + 64'($urandom_range(0, 31)));
    endcase
    case ($urandom_range(0, 8))
      0: mirror_segment_length_log2 = 5'd0;
      1: mirror_segment_length_log2 = 5'd31;
      2: mirror_segment_length_log2 = 5'd16;
      default: mirror_segment_length_log2 = 5'($urandom_range(0, 31));
    endcase
    mirror_segment_count = 5'($urandom_range(1, 16));
    mirror_segment_bank = 1'($urandom_range(0, 1));
    for (int w = 0; w < 256; w += 2) begin
      value = random_coefficient(n % 3);
      segment_memory[w] = value[31:0];
      segment_memory[w + 1] = value[63:32];
    end
    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      mirror_freq_offset[48*ch +: 48] = {16'($urandom()), 32'($urandom())};
      case ($urandom_range(0, 4))
        0: mirror_carrier_factor[32*ch +: 32] = '1;
        1: mirror_carrier_factor[32*ch +: 32] = '0;
        2: mirror_carrier_factor[32*ch +: 32] = 32'h8000_0000;
        default: mirror_carrier_factor[32*ch +: 32] = $urandom();
      endcase
    end
  endtask

  task automatic start;
    @(negedge clk);
    sample_seconds = case_seconds;
    sample_picoseconds = case_picoseconds;
    evaluate = 1'b1;
    @(negedge clk);
    evaluate = 1'b0;
    sample_seconds = ~sample_seconds;
    sample_picoseconds = ~sample_picoseconds;
  endtask

  task automatic check(input int n);
    if (eval_delay == expected_delay && eval_delay_fs == expected_delay_fs
        && eval_frequency == expected_frequency && eval_rate == expected_rate
        && eval_frequency_hz == expected_frequency_hz && segment_bank_active == expected_bank) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL case %0d: D %h/%h Dfs %h/%h F %h/%h A %h/%h Hz %h/%h", n,
               eval_delay, expected_delay, eval_delay_fs, expected_delay_fs,
               eval_frequency, expected_frequency, eval_rate, expected_rate,
               eval_frequency_hz, expected_frequency_hz);
    end
  endtask

  // Results must hold from evaluate until evaluation_done
  logic [63:0] held_delay;
  logic [48*NUM_CHANNELS-1:0] held_frequency;
  task automatic wait_done(input int n);
    held_delay = eval_delay;
    held_frequency = eval_frequency;
    cycles = 1;
    while (!evaluation_done) begin
      @(negedge clk);
      cycles++;
      if (!evaluation_done && (eval_delay != held_delay || eval_frequency != held_frequency)) begin
        failed++;
        $display("FAIL vector %0d: results changed before evaluation_done", n);
      end
      if (cycles > 2000) begin
        $display("FAIL vector %0d: no evaluation_done", n);
        failed++;
        $finish;
      end
    end
    if (cycles > max_cycles) max_cycles = cycles;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int n = 0; n < CASES; n++) begin
      draw(n);
      model;
      start;
      wait_done(n);
      @(negedge clk);
      check(n);
      if (evaluation_done) begin
        failed++;
        $display("FAIL case %0d: evaluation_done longer than one cycle", n);
      end
    end

    // A second evaluate restarts a running evaluation
    draw(1);
    start;
    repeat (150) @(negedge clk);
    draw(2);
    model;
    start;
    wait_done(CASES);
    @(negedge clk);
    check(CASES);

    $display("evaluation takes %0d cycles", max_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
