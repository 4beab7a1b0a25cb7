// Channel front end unit testbench: CIC outputs, cycles and tags against a model
`timescale 1ns/1ps

module ddc_channel_front_tb;
  import ddc_pkg::*;

  localparam real ADC_PERIOD_NS = 12.207;
  localparam real PKT_PERIOD_NS = 13.333;
  localparam int  CIC_LATENCY = 29;
  localparam int  SCALE_CYCLE = 14;
  localparam int  TOTAL_CYCLES = 23000;
  localparam int  RUN_COUNT = 6;

  // Runs: restart cycle, a second restart while running (0 for none), last
  // cycle with the gate open, L, table kind, trims on. Every restart is at a
  // load cycle. The last run mixes full scale to DC and switches to R = 16
  // at DECIM_CHANGE_CYCLE, which drives the comb transient into saturation.
  localparam int TABLE_SINE = 0;
  localparam int TABLE_RANDOM = 1;
  localparam int TABLE_EXTREME = 2;
  localparam int TABLE_CONSTANT = 3;
  localparam int DECIM_CHANGE_CYCLE = 21504;

  int run_start [RUN_COUNT] = '{1024, 5120, 10240, 14336, 16384, 19456};
  int run_again [RUN_COUNT] = '{0, 0, 11264, 0, 0, 0};
  int run_end [RUN_COUNT] = '{3500, 8892, 12900, 15500, 17900, 22600};
  int run_log2 [RUN_COUNT] = '{4, 8, 5, 6, 7, 8};
  int run_table [RUN_COUNT] = '{TABLE_SINE, TABLE_RANDOM, TABLE_SINE, TABLE_RANDOM,
                                TABLE_EXTREME, TABLE_CONSTANT};
  bit run_trims [RUN_COUNT] = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};

  logic clk_adc = 1'b0;
  logic clk_pkt = 1'b0;
  logic rst_n = 1'b1;

  always #(ADC_PERIOD_NS / 2.0) clk_adc = ~clk_adc;
  always #(PKT_PERIOD_NS / 2.0) clk_pkt = ~clk_pkt;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  // Sequencer view of cycle c, changed at the edge that begins c
  int          cycle = 0;
  int          instants = 0;
  int          run = -1;
  logic [3:0]  decim_log2 = 4'd4;
  logic [7:0]  phase = '0;
  logic [TAG_WIDTH-1:0] instant_tag = '0;
  logic        load = 1'b0;
  logic        restart = 1'b0;
  logic        gate_enable = 1'b0;
  logic [47:0] load_frequency = '0;
  logic [47:0] load_rate = '0;
  logic [47:0] frequency_trim = '0;
  logic [47:0] phase_trim = '0;
  logic [15:0] adc_i = '0;
  logic [15:0] adc_q = '0;
  int          decim_history [TOTAL_CYCLES + 64];

  function automatic int run_of(input int c);
    for (int k = RUN_COUNT - 1; k >= 0; k--) begin
      if (c >= run_start[k] - 800) begin
        return k;
      end
    end
    return 0;
  endfunction

  function automatic bit is_dc(input int c);
    return c >= run_start[RUN_COUNT - 1] - 1 && c <= run_end[RUN_COUNT - 1];
  endfunction

  function automatic logic [15:0] random_sample();
    if ($urandom_range(9) == 0) begin
      return $urandom_range(1) ? 16'h8000 : 16'h7fff;
    end
    return 16'($urandom);
  endfunction

  function automatic logic [47:0] random_48();
    return {16'($urandom), 32'($urandom)};
  endfunction

  task automatic next_cycle(input int c);
    int k;
    int log2;

    k = run_of(c);
    log2 = (c >= DECIM_CHANGE_CYCLE) ? 4 : run_log2[k];
    decim_history[c] = log2;
    decim_log2 <= 4'(log2);
    phase <= 8'((c % 1024) % (1 << log2));
    instant_tag <= TAG_WIDTH'(instants);
    load <= (c % 1024 == 0);
    restart <= (c == run_start[k] || c == run_again[k]);
    gate_enable <= (c >= run_start[k] && c <= run_end[k]);

    if (is_dc(c)) begin
      adc_i <= 16'h8000;
      adc_q <= 16'h8000;
      load_frequency <= '0;
      load_rate <= '0;
    end else begin
      adc_i <= random_sample();
      adc_q <= random_sample();
      if (c % 1024 == 500 || c == 12289) begin
        load_frequency <= random_48();
        load_rate <= random_48() >> $urandom_range(40);
      end
    end

    if ($urandom_range(4) == 0) begin
      frequency_trim <= run_trims[k] ? random_48() : '0;
      phase_trim <= run_trims[k] ? random_48() : '0;
    end
    if ((c % 1024) % (1 << log2) == (1 << log2) - 1) begin
      instants++;
    end
  endtask

  initial begin
    next_cycle(0);
  end

  always @(posedge clk_adc) begin
    cycle <= cycle + 1;
    next_cycle(cycle + 1);
  end

  // ADC port register and root clock gate
  logic [15:0] adc_sample_i;
  logic [15:0] adc_sample_q;
  logic        gate_latch = 1'b0;
  logic        clk_channel;

  always @(posedge clk_adc) begin
    adc_sample_i <= adc_i;
    adc_sample_q <= adc_q;
  end

  always @(negedge clk_adc) begin
    gate_latch <= gate_enable;
  end

  assign clk_channel = clk_adc & gate_latch;

  // Sine/cosine tables, written on the falling clk_pkt edge while stopped
  logic [31:0] tables [RUN_COUNT][256];
  logic        sine_write_enable = 1'b0;
  logic [7:0]  table_write_address = '0;
  logic [31:0] table_write_data = '0;

  function automatic logic [31:0] table_word(input int kind, input int k);
    logic [15:0] extremes [5] = '{16'h8000, 16'h7fff, 16'h8001, 16'h0000, 16'hffff};
    int sine;
    int cosine;

    case (kind)
      TABLE_SINE: begin
        sine = $rtoi($floor(32767.0 * $sin(2.0 * 3.14159265358979 * k / 1024.0) + 0.5));
        cosine = $rtoi($floor(32767.0 * $cos(2.0 * 3.14159265358979 * k / 1024.0) + 0.5));
        return {16'(cosine), 16'(sine)};
      end
      TABLE_RANDOM: return $urandom;
      TABLE_EXTREME: return {extremes[$urandom_range(4)], extremes[$urandom_range(4)]};
      default: return 32'h80008000;
    endcase
  endfunction

  initial begin
    for (int k = 0; k < RUN_COUNT; k++) begin
      for (int word = 0; word < 256; word++) begin
        tables[k][word] = table_word(run_table[k], word);
      end
    end
    for (int k = 0; k < RUN_COUNT; k++) begin
      wait (cycle >= run_start[k] - 800);
      @(negedge clk_pkt);
      for (int word = 0; word < 256; word++) begin
        sine_write_enable <= 1'b1;
        table_write_address <= 8'(word);
        table_write_data <= tables[k][word];
        @(negedge clk_pkt);
      end
      sine_write_enable <= 1'b0;
    end
  end

  ddc_channel dut (
    .clk                (clk_channel),
    .rst_n              (rst_n),
    .adc_sample_i       (adc_sample_i),
    .adc_sample_q       (adc_sample_q),
    .restart            (restart),
    .load               (load),
    .load_frequency     (load_frequency),
    .load_rate          (load_rate),
    .load_delay         (64'd0),
    .decim_log2         (decim_log2),
    .fir_taps           (8'd1),
    .phase              (phase),
    .cycle_count        (10'(cycle)),
    .instant_tag        (instant_tag),
    .coefficient        (16'h4000),
    .frequency_trim     (frequency_trim),
    .phase_trim         (phase_trim),
    .clk_pkt            (clk_pkt),
    .sine_write_enable  (sine_write_enable),
    .table_write_address(table_write_address),
    .table_write_data   (table_write_data),
    .sample_valid       (),
    .sample_i           (),
    .sample_q           (),
    .sample_tag         (),
    .sample_deliver     (),
    .sample_repeat      (),
    .event_drop         (),
    .event_repeat       ()
  );

  // Reference model. At the edge that ends cycle c it takes the sample of
  // cycle c - 1 from the port register, with the trims of cycle c, which are
  // the ones presented while that sample is at the channel input.
  typedef struct {
    int          due;
    int          scale_cycle;
    logic [57:0] y_i;
    logic [57:0] y_q;
    logic [TAG_WIDTH-1:0] tag;
  } output_t;

  output_t     pending [$];
  bit          model_running = 1'b0;
  int          model_run = 0;
  logic [47:0] model_phase;
  logic [47:0] model_frequency;
  logic [47:0] model_rate;
  logic [57:0] integrators [2][5];
  logic [57:0] comb_delays [2][5];

  // Sequencer view of the previous cycle
  logic        last_restart = 1'b0;
  logic        last_load = 1'b0;
  logic        last_gate = 1'b0;
  logic [7:0]  last_phase = '0;
  logic [TAG_WIDTH-1:0] last_tag = '0;
  logic [3:0]  last_decim_log2 = 4'd4;
  logic [47:0] last_frequency = '0;
  logic [47:0] last_rate = '0;

  always @(posedge clk_adc) begin
    last_restart <= restart;
    last_load <= load;
    last_gate <= gate_enable;
    last_phase <= phase;
    last_tag <= instant_tag;
    last_decim_log2 <= decim_log2;
    last_frequency <= load_frequency;
    last_rate <= load_rate;
  end

  function automatic void sin_cos(input logic [47:0] theta, input int table_index,
                                  output longint sine, output longint cosine);
    logic [31:0] word;
    longint      table_cos;
    longint      table_sin;
    longint      e;
    longint      s1;
    longint      c1;

    word = tables[table_index][theta[45:38]];
    table_cos = longint'($signed(word[31:16]));
    table_sin = longint'($signed(word[15:0]));
    e = (longint'(theta[37:28]) * 3217) >>> 9;
    s1 = table_sin + ((table_cos * e) >>> 20);
    c1 = table_cos - ((table_sin * e) >>> 20);
    case (theta[47:46])
      2'd0: begin
        sine = s1;
        cosine = c1;
      end
      2'd1: begin
        sine = c1;
        cosine = -s1;
      end
      2'd2: begin
        sine = -s1;
        cosine = -c1;
      end
      default: begin
        sine = -c1;
        cosine = s1;
      end
    endcase
  endfunction

  function automatic logic [15:0] scaled(input logic [57:0] y, input int log2);
    int     shift;
    longint value;

    shift = 5 * log2 + 2;
    value = (longint'($signed(y)) + (longint'(1) <<< (shift - 1))) >>> shift;
    if (value > 32767) begin
      return 16'h7fff;
    end else if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  always @(posedge clk_adc) begin
    longint      sine;
    longint      cosine;
    longint      mixed [2];
    longint      sample [2];
    logic [57:0] value [2];
    logic [57:0] comb_input;
    output_t     entry;
    int          c;

    c = cycle - 1;

    // A restart or a stop loses the outputs still inside the channel
    if (last_restart || (!last_gate && model_running)) begin
      while (pending.size() > 0 && pending[$].due > c) begin
        void'(pending.pop_back());
      end
      model_running = last_restart;
    end
    if (last_restart) begin
      model_run = run_of(c);
      model_phase = '0;
      model_frequency = last_frequency;
      model_rate = last_rate;
      for (int rail = 0; rail < 2; rail++) begin
        for (int stage = 0; stage < 5; stage++) begin
          integrators[rail][stage] = '0;
          comb_delays[rail][stage] = '0;
        end
      end
    end else if (last_load && model_running) begin
      model_frequency = last_frequency;
      model_rate = last_rate;
    end

    if (model_running) begin
      sin_cos(model_phase + phase_trim, model_run, sine, cosine);
      sample[0] = longint'($signed(adc_sample_i));
      sample[1] = longint'($signed(adc_sample_q));
      mixed[0] = (sample[0] * cosine + sample[1] * sine + (1 << 14)) >>> 15;
      mixed[1] = (sample[1] * cosine - sample[0] * sine + (1 << 14)) >>> 15;
      model_phase = model_phase + model_frequency + frequency_trim;
      model_frequency = model_frequency + model_rate;
      for (int rail = 0; rail < 2; rail++) begin
        integrators[rail][0] = integrators[rail][0] + 58'(mixed[rail]);
        for (int stage = 1; stage < 5; stage++) begin
          integrators[rail][stage] = integrators[rail][stage] + integrators[rail][stage - 1];
        end
      end

      if (int'(last_phase) == (1 << last_decim_log2) - 1) begin
        for (int rail = 0; rail < 2; rail++) begin
          value[rail] = integrators[rail][4];
          for (int stage = 0; stage < 5; stage++) begin
            comb_input = value[rail];
            value[rail] = value[rail] - comb_delays[rail][stage];
            comb_delays[rail][stage] = comb_input;
          end
        end
        entry.due = c + CIC_LATENCY;
        entry.scale_cycle = c + SCALE_CYCLE;
        entry.y_i = value[0];
        entry.y_q = value[1];
        entry.tag = last_tag;
        pending.push_back(entry);
      end
    end
  end

  // Monitor on the channel clock, so that a frozen output is seen once
  int outputs = 0;
  int saturated = 0;

  always @(posedge clk_channel) begin
    if (rst_n && dut.cic_valid) begin
      outputs++;
      if (pending.size() == 0) begin
        check(1'b0, $sformatf("cycle %0d: unexpected CIC output", cycle));
      end else begin
        output_t entry;
        logic [15:0] expected_i;
        logic [15:0] expected_q;

        entry = pending.pop_front();
        expected_i = scaled(entry.y_i, decim_history[entry.scale_cycle]);
        expected_q = scaled(entry.y_q, decim_history[entry.scale_cycle]);
        if (expected_i inside {16'h7fff, 16'h8000} || expected_q inside {16'h7fff, 16'h8000}) begin
          saturated++;
        end
        check(entry.due == cycle && expected_i == dut.cic_i && expected_q == dut.cic_q
              && entry.tag == dut.cic_tag,
              $sformatf("cycle %0d: got %h %h tag %0d, expected cycle %0d %h %h tag %0d", cycle,
                        dut.cic_i, dut.cic_q, dut.cic_tag, entry.due, expected_i, expected_q,
                        entry.tag));
      end
    end
  end

  // An output that is due and has not come is missing
  always @(posedge clk_adc) begin
    if (pending.size() > 0 && pending[0].due < cycle - 1) begin
      check(1'b0, $sformatf("cycle %0d: output due in cycle %0d is missing", cycle,
                            pending[0].due));
      void'(pending.pop_front());
    end
  end

  // The reset falls after time 0, so that it acts on the stopped channel clock
  initial begin
    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk_adc);
    rst_n <= 1'b1;
    wait (cycle == TOTAL_CYCLES);
    check(outputs > 300, $sformatf("only %0d outputs", outputs));
    check(saturated > 0, "no saturated output");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
