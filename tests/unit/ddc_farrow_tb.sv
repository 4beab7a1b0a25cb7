// Farrow resampler unit testbench: outputs, drops, repeats and timing against a model
`timescale 1ns/1ps

module ddc_farrow_tb;
  import ddc_pkg::*;

  localparam real PERIOD_NS = 12.207;
  localparam int OUTPUT_LATENCY = 21;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        restart = 1'b0;
  logic        load = 1'b0;
  logic [63:0] load_delay = '0;
  logic [3:0]  decim_log2 = 4'd4;
  logic [7:0]  fir_taps = 8'd1;
  logic        fir_valid = 1'b0;
  logic [15:0] fir_i = '0;
  logic [15:0] fir_q = '0;
  logic [TAG_WIDTH-1:0]  fir_tag = '0;
  logic        sample_valid;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic [TAG_WIDTH-1:0]  sample_tag;
  logic        sample_deliver;
  logic        sample_repeat;
  logic        event_drop;
  logic        event_repeat;
  logic        jump_request;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  ddc_farrow dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .load          (load),
    .load_delay    (load_delay),
    .decim_log2    (decim_log2),
    .fir_taps      (fir_taps),
    .fir_valid     (fir_valid),
    .fir_i         (fir_i),
    .fir_q         (fir_q),
    .fir_tag       (fir_tag),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .sample_tag    (sample_tag),
    .sample_deliver(sample_deliver),
    .sample_repeat (sample_repeat),
    .event_drop    (event_drop),
    .event_repeat  (event_repeat),
    .restart_request(jump_request)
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

  // Cycle counter
  int         cycle = 0;
  logic [9:0] count = '0;
  int         decimation = 16;
  int         log2 = 4;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    count <= count + 10'd1;
  end

  // Expected events
  typedef enum int {KIND_OUTPUT, KIND_REPEAT, KIND_DROP} kind_t;

  typedef struct {
    int          due;
    kind_t       kind;
    logic [15:0] i;
    logic [15:0] q;
    logic [TAG_WIDTH-1:0]  tag;
    bit          deliver;
  } expected_t;

  expected_t expected [$];

  // Session state
  int          input_latency = 1;
  int          taps = 1;
  int          instants = 0;
  bit          extremes = 1'b0;
  bit          generating = 1'b1;
  bit          skip_loads = 1'b0;
  int          whole_step_range = 1;
  longint      history_i [4];
  longint      history_q [4];
  logic [15:0] current_mu = '0;
  logic [15:0] previous_mu = '0;
  longint      current_whole = 0;
  longint      previous_whole = 0;
  logic [63:0] delay_in_force = '0;
  bit          in_session = 1'b0;
  logic [15:0] pending_i [int];
  logic [15:0] pending_q [int];
  logic [TAG_WIDTH-1:0]  pending_tag [int];
  int          outputs_seen = 0;
  int          drops_seen = 0;
  int          repeats_seen = 0;
  int          saturated_seen = 0;

  function automatic logic [15:0] saturate(input longint value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  function automatic logic [15:0] interpolate(input longint x0, input longint x1, input longint x2,
                                             input longint x3, input longint mu);
    longint u1;
    longint u2;
    longint u3;
    longint v0;
    longint v1;
    longint v2;
    u1 = -2 * x0 - 3 * x1 + 6 * x2 - x3;
    u2 = 3 * x0 - 6 * x1 + 3 * x2;
    u3 = -x0 + 3 * x1 - 3 * x2 + x3;
    v2 = ((u3 * mu) >>> 16) + u2;
    v1 = ((v2 * mu) >>> 16) + u1;
    v0 = (v1 * mu) >>> 16;
    return saturate(x1 + ((v0 * 10923 + 32768) >>> 16));
  endfunction

  function automatic logic [15:0] draw_value();
    if (extremes) begin
      case ($urandom_range(2))
        0: return 16'h7fff;
        1: return 16'h8000;
        default: return 16'($urandom);
      endcase
    end
    return 16'($urandom);
  endfunction

  // Delay with a given whole part and fraction, plus random lower bits
  function automatic logic [63:0] make_delay(input longint whole, input logic [15:0] mu);
    logic [63:0] delay;
    delay = 64'(whole) << (32 + log2);
    delay = delay | (64'(mu) << (16 + log2));
    delay = delay | (64'($urandom) & ((64'd1 << (16 + log2)) - 64'd1));
    return delay;
  endfunction

  function automatic logic [15:0] draw_mu();
    case ($urandom_range(4))
      0: return 16'hffff;
      1: return 16'h0000;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic longint whole_of(input logic [63:0] delay);
    return longint'($signed(delay)) >>> (32 + log2);
  endfunction

  // Session requested by the test sequence, started at the next count 0
  bit restart_request = 1'b0;
  int request_log2 = 4;
  int request_taps = 1;
  int request_latency = 1;
  bit request_extremes = 1'b0;
  int request_step_range = 1;

  // Stimulus: instants with their FIR outputs, loads and restarts
  always @(posedge clk) begin
    int next_cycle;
    expected_t item;
    next_cycle = cycle + 1;
    fir_valid <= 1'b0;
    load <= 1'b0;
    restart <= 1'b0;

    // The instant of this cycle uses the delay of the latest load
    if (rst_n && generating && in_session && (int'(count) % decimation) == decimation - 1) begin
      logic [15:0] value_i;
      logic [15:0] value_q;
      logic [TAG_WIDTH-1:0]  tag;
      int due;
      instants++;
      value_i = draw_value();
      value_q = draw_value();
      tag = 2'($urandom);
      for (int k = 3; k > 0; k--) begin
        history_i[k] = history_i[k - 1];
        history_q[k] = history_q[k - 1];
      end
      history_i[0] = longint'($signed(value_i));
      history_q[0] = longint'($signed(value_q));
      previous_mu = current_mu;
      current_mu = delay_in_force[16 + log2 +: 16];
      previous_whole = current_whole;
      current_whole = whole_of(delay_in_force);
      due = cycle + input_latency + OUTPUT_LATENCY;
      item.i = interpolate(history_i[0], history_i[1], history_i[2], history_i[3], longint'(current_mu));
      item.q = interpolate(history_q[0], history_q[1], history_q[2], history_q[3], longint'(current_mu));
      item.tag = tag;
      item.deliver = (instants >= taps + 7);
      item.due = due;
      if (instants > 1 && current_whole == previous_whole - 1) begin
        item.kind = KIND_DROP;
        expected.push_back(item);
      end else if (instants > 1 && current_whole == previous_whole + 1) begin
        // A repeat keeps the previous mu for the first output and takes the new one for the second
        item.kind = KIND_OUTPUT;
        item.i = interpolate(history_i[0], history_i[1], history_i[2], history_i[3], longint'(previous_mu));
        item.q = interpolate(history_q[0], history_q[1], history_q[2], history_q[3], longint'(previous_mu));
        expected.push_back(item);
        item.kind = KIND_REPEAT;
        item.i = interpolate(history_i[0], history_i[1], history_i[2], history_i[3], longint'(current_mu));
        item.q = interpolate(history_q[0], history_q[1], history_q[2], history_q[3], longint'(current_mu));
        item.due = due + 2;
        expected.push_back(item);
      end else begin
        item.kind = KIND_OUTPUT;
        expected.push_back(item);
      end
      pending_i[cycle + input_latency] = value_i;
      pending_q[cycle + input_latency] = value_q;
      pending_tag[cycle + input_latency] = tag;
    end

    // The next cycle is a load cycle
    if (rst_n && count == 10'd1023) begin
      if (restart_request) begin
        restart_request = 1'b0;
        in_session = 1'b1;
        log2 = request_log2;
        decimation = 1 << request_log2;
        taps = request_taps;
        input_latency = request_latency;
        extremes = request_extremes;
        whole_step_range = request_step_range;
        instants = 0;
        history_i = '{0, 0, 0, 0};
        history_q = '{0, 0, 0, 0};
        delay_in_force = make_delay(longint'($urandom_range(1000)) - 500, draw_mu());
        current_whole = whole_of(delay_in_force);
        pending_i.delete();
        pending_q.delete();
        pending_tag.delete();
        while (expected.size() > 0 && expected[expected.size() - 1].due > next_cycle) begin
          void'(expected.pop_back());
        end
        decim_log2 <= 4'(request_log2);
        fir_taps <= 8'(request_taps);
        restart <= 1'b1;
        load <= 1'b1;
        load_delay <= delay_in_force;
      end else if (in_session && !skip_loads) begin
        longint step;
        step = longint'($urandom_range(2 * whole_step_range)) - whole_step_range;
        delay_in_force = make_delay(whole_of(delay_in_force) + step, draw_mu());
        load <= 1'b1;
        load_delay <= delay_in_force;
      end
    end

    if (pending_i.exists(next_cycle)) begin
      fir_valid <= 1'b1;
      fir_i <= pending_i[next_cycle];
      fir_q <= pending_q[next_cycle];
      fir_tag <= pending_tag[next_cycle];
      pending_i.delete(next_cycle);
      pending_q.delete(next_cycle);
      pending_tag.delete(next_cycle);
    end
  end

  // Restart requests for a jump of W
  int jump_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && jump_request) begin
      jump_cycles++;
    end
  end

  // Output monitor, half a cycle after the edge
  always @(negedge clk) begin
    if (rst_n) begin
      if (expected.size() > 0 && expected[0].due == cycle) begin
        case (expected[0].kind)
          KIND_DROP: begin
            check(!sample_valid && event_drop && !event_repeat, $sformatf("drop in cycle %0d", cycle));
            drops_seen++;
          end
          KIND_REPEAT: begin
            check(sample_valid && sample_repeat && event_repeat && !event_drop,
                  $sformatf("repeat in cycle %0d", cycle));
            repeats_seen++;
          end
          default: begin
            check(sample_valid && !sample_repeat && !event_repeat && !event_drop,
                  $sformatf("output due in cycle %0d", cycle));
          end
        endcase
        if (expected[0].kind != KIND_DROP) begin
          check(sample_i === expected[0].i && sample_q === expected[0].q,
                $sformatf("output %0d: got %h %h, expected %h %h", outputs_seen, sample_i, sample_q,
                          expected[0].i, expected[0].q));
          check(sample_tag === expected[0].tag && sample_deliver === expected[0].deliver,
                $sformatf("tag and deliver in cycle %0d", cycle));
          if (sample_i == 16'h7fff || sample_i == 16'h8000 || sample_q == 16'h7fff || sample_q == 16'h8000) begin
            saturated_seen++;
          end
          outputs_seen++;
        end
        void'(expected.pop_front());
      end else begin
        check(!sample_valid && !event_drop && !event_repeat, $sformatf("no output expected in cycle %0d", cycle));
      end
    end
  end

  // Starts a session at the next count 0 with a restart and its load
  task automatic start_session(input int decimation_log2, input int tap_count, input int latency,
                               input bit extreme_values, input int step_range);
    request_log2 = decimation_log2;
    request_taps = tap_count;
    request_latency = latency;
    request_extremes = extreme_values;
    request_step_range = step_range;
    restart_request = 1'b1;
    while (restart_request) begin
      @(negedge clk);
    end
  endtask

  task automatic run_periods(input int periods);
    repeat (periods * 1024) @(posedge clk);
  endtask

  initial begin
    int jumps_before;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    start_session(4, 16, 1, 1'b0, 1);
    run_periods(12);
    start_session(4, 3, 40, 1'b1, 1);
    run_periods(12);
    start_session(5, 32, 70, 1'b0, 1);
    run_periods(10);
    start_session(6, 64, 100, 1'b1, 1);
    run_periods(10);
    start_session(7, 100, 300, 1'b0, 1);
    run_periods(10);
    start_session(8, 128, 648, 1'b1, 1);
    run_periods(12);
    // Steps of two are taken without a drop or repeat, and ask for a restart
    jumps_before = jump_cycles;
    start_session(5, 7, 21, 1'b0, 2);
    run_periods(10);
    check(jump_cycles > jumps_before, "steps of two ask for a restart");
    // No loads: the delay holds
    start_session(4, 9, 33, 1'b0, 1);
    skip_loads = 1'b1;
    run_periods(3);
    skip_loads = 1'b0;
    run_periods(3);
    generating = 1'b0;
    run_periods(1);
    // A change of R alone is not a jump of W
    jumps_before = jump_cycles;
    decim_log2 <= 4'd5;
    run_periods(2);
    check(jump_cycles == jumps_before, "no restart request for a change of R");

    check(expected.size() == 0, "all expected outputs seen");
    check(drops_seen > 5 && repeats_seen > 5, "drops and repeats exercised");
    check(saturated_seen > 5, "saturation reached");
    $display("outputs %0d, drops %0d, repeats %0d, saturated %0d", outputs_seen, drops_seen, repeats_seen,
             saturated_seen);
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
