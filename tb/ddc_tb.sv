`timescale 1ns/1ps
// Coquimbo-DDC top-level testbench
module ddc_tb;

  localparam int CHANNELS = 2;
  localparam longint PS_PER_SECOND = 64'd1_000_000_000_000;
  localparam real SAMPLE_PERIOD_PS = 12207.03125;
  localparam longint SAMPLE_PERIOD_PS32 = 390625;
  localparam longint EVALUATION_PS = 12_500_000;
  localparam int PACKET_SAMPLES = 32;
  localparam int DATA_WORDS = 37;
  localparam int CONTEXT_WORDS = 11;
  localparam logic [31:0] CONTEXT_CIF0 = 32'h8411_0000;

  // Register map
  localparam logic [15:0] ADDRESS_RUN = 16'h000;
  localparam logic [15:0] ADDRESS_DECIM_LOG2 = 16'h001;
  localparam logic [15:0] ADDRESS_FIR_TAPS = 16'h002;
  localparam logic [15:0] ADDRESS_BANK_SELECT = 16'h003;
  localparam logic [15:0] ADDRESS_SEGMENT_LENGTH = 16'h004;
  localparam logic [15:0] ADDRESS_SEGMENT_COUNT = 16'h005;
  localparam logic [15:0] ADDRESS_PPS_SECONDS = 16'h006;
  localparam logic [15:0] ADDRESS_STREAM_ID_BASE = 16'h007;
  localparam logic [15:0] ADDRESS_CONTEXT_INTERVAL = 16'h008;
  localparam logic [15:0] ADDRESS_LOOP_CONTROL = 16'h009;
  localparam logic [15:0] ADDRESS_EPOCH = 16'h00A;
  localparam logic [15:0] ADDRESS_FREQ_LOW = 16'h010;
  localparam logic [15:0] ADDRESS_FREQ_HIGH = 16'h011;
  localparam logic [15:0] ADDRESS_CARRIER = 16'h012;
  localparam logic [15:0] ADDRESS_TABLE = 16'h100;
  localparam logic [15:0] ADDRESS_COEFFICIENT = 16'h400;
  localparam logic [15:0] ADDRESS_SEGMENT = 16'h500;

  // Ports
  logic         clk_adc = 1'b0;
  logic         rst_adc_n = 1'b0;
  logic [31:0]  adc_i = '0;
  logic [31:0]  adc_q = '0;
  logic         clk_pkt = 1'b0;
  logic         rst_pkt_n = 1'b0;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic [31:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic         clk_ref = 1'b0;
  logic         rst_ref_n = 1'b0;
  logic         ref_pps = 1'b0;
  logic [143:0] mon_in = '0;
  logic [143:0] mon_out;
  logic         clk_scan = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  ddc dut (
    .clk_adc      (clk_adc),
    .rst_adc_n    (rst_adc_n),
    .adc_i        (adc_i),
    .adc_q        (adc_q),
    .clk_pkt      (clk_pkt),
    .rst_pkt_n    (rst_pkt_n),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .clk_ref      (clk_ref),
    .rst_ref_n    (rst_ref_n),
    .ref_pps      (ref_pps),
    .mon_in       (mon_in),
    .mon_out      (mon_out),
    .clk_scan     (clk_scan),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run selection
  string test_name = "workload";
  string case_name = "";
  int    seed = 1;

  // Check bookkeeping
  int    check_passes [string];
  int    check_failures [string];
  string check_names [$];
  int    failures = 0;

  function automatic void check(input string name, input bit ok, input string detail);
    if (!check_passes.exists(name)) begin
      check_passes[name] = 0;
      check_failures[name] = 0;
      check_names.push_back(name);
    end
    if (ok) begin
      check_passes[name] += 1;
    end else begin
      check_failures[name] += 1;
      failures += 1;
      if (check_failures[name] <= 6)
        $display("BENCH FAIL check %s: %s (at %0.3f us)", name, detail, $realtime / 1000.0);
    end
  endfunction

  function automatic void note(input string text);
    $display("note: %s (at %0.3f us)", text, $realtime / 1000.0);
  endfunction

  // Pseudo-random numbers
  // The bench keeps its own generator, so that a reseeded $urandom changes nothing.
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  function automatic longint unsigned hash64(input longint unsigned value);
    longint unsigned x;
    x = value * 64'h9e37_79b9_7f4a_7c15;
    x ^= x >> 29;
    x *= 64'hbf58_476d_1ce4_e5b9;
    x ^= x >> 32;
    return x;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic longint saturate16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint sign16(input logic [15:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic longint sign48(input logic [47:0] value);
    return longint'(signed'(value));
  endfunction

  // ADC clock with stops and missing edges
  real    period_ns = 12.207;
  longint adc_period_ps = 12207;
  bit     adc_stopped = 1'b0;
  int     adc_skip = 0;
  longint edge_time_ps [$];
  longint adc_edges = 0;

  initial begin : adc_clock
    real    value;
    longint high_ps;
    longint low_ps;
    if ($value$plusargs("period_ns=%f", value)) period_ns = value;
    adc_period_ps = longint'(period_ns * 1000.0);
    high_ps = adc_period_ps / 2;
    low_ps = adc_period_ps - high_ps;
    #(3.217);
    forever begin
      clk_adc = 1'b1;
      edge_time_ps.push_back(now_ps());
      adc_edges += 1;
      #(real'(high_ps) / 1000.0);
      clk_adc = 1'b0;
      drive_adc();
      #(real'(low_ps) / 1000.0);
      while (adc_skip > 0) begin
        adc_skip -= 1;
        #(real'(adc_period_ps) / 1000.0);
      end
      if (adc_stopped) begin
        wait (!adc_stopped);
        #(real'(low_ps) / 1000.0);
      end
    end
  end

  initial begin : pkt_clock
    #(1.9);
    forever begin
      clk_pkt = 1'b1;
      #(6.667);
      clk_pkt = 1'b0;
      #(6.666);
    end
  end

  initial begin : ref_clock
    #(37.0);
    forever begin
      clk_ref = 1'b1;
      #(50.0);
      clk_ref = 1'b0;
      #(50.0);
    end
  end

  // Nearest clk_adc edge
  function automatic longint nearest_edge(input longint time_ps);
    longint low = 0;
    longint high = edge_time_ps.size() - 1;
    if (high < 0) return 0;
    while (high - low > 1) begin
      longint middle = (low + high) / 2;
      if (edge_time_ps[middle] <= time_ps) low = middle;
      else high = middle;
    end
    if (time_ps - edge_time_ps[low] <= edge_time_ps[high] - time_ps) return low;
    return high;
  endfunction

  // ADC stimulus
  typedef enum int {SOURCE_FILE, SOURCE_RAMP, SOURCE_TONE} source_t;
  source_t     adc_source = SOURCE_RAMP;
  longint      cycle_base = 0;
  bit          cycle_base_known = 1'b0;
  logic [63:0] adc_memory [0:1023];
  longint      tone_step [CHANNELS];
  real         tone_amplitude = 20000.0;
  bit          adc_steady [CHANNELS] = '{1'b0, 1'b0};
  logic [15:0] steady_i = 16'd12000;

  // Sample {q, i} of channel c at edge k
  function automatic logic [31:0] adc_pair(input int c, input longint k);
    logic [63:0]          word;
    logic [15:0]          sample_i;
    logic [15:0]          sample_q;
    longint unsigned      noise;
    real                  angle;
    if (adc_steady[c]) return {16'd0, steady_i};
    case (adc_source)
      SOURCE_FILE: begin
        word = adc_memory[(k - cycle_base) & 1023];
        return (c == 0) ? word[31:0] : word[63:32];
      end
      SOURCE_RAMP: begin
        noise = hash64(longint'(k) * 2 + c);
        if (c == 0) begin
          sample_i = 16'(5 * k) + 16'(noise[7:0]) - 16'd128;
          sample_q = 16'(7 * k + 12000) + 16'(noise[15:8]) - 16'd128;
        end else begin
          sample_i = 16'(-3 * k + 5000) + 16'(noise[23:16]) - 16'd128;
          sample_q = 16'(2 * k - 9000) + 16'(noise[31:24]) - 16'd128;
        end
        return {sample_q, sample_i};
      end
      default: begin
        noise = hash64(longint'(k) * 2 + c);
        angle = 6.283185307179586 * real'((k * tone_step[c]) & 64'hffff_ffff) / 4294967296.0;
        sample_i = 16'(int'(tone_amplitude * $cos(angle)) + int'(noise[3:0]) - 8);
        sample_q = 16'(int'(tone_amplitude * $sin(angle)) + int'(noise[7:4]) - 8);
        return {sample_q, sample_i};
      end
    endcase
  endfunction

  function automatic void drive_adc();
    logic [31:0] pair0;
    logic [31:0] pair1;
    pair0 = adc_pair(0, adc_edges);
    pair1 = adc_pair(1, adc_edges);
    adc_i = {pair1[15:0], pair0[15:0]};
    adc_q = {pair1[31:16], pair0[31:16]};
  endfunction

  // Simulated time of each second's start
  longint epoch_zero_ps [longint];
  bit     epoch_exact [longint];

  // Register shadow
  int          shadow_run = 0;
  int          shadow_decim_log2 = 4;
  int          shadow_taps = 1;
  int          shadow_bank = 0;
  logic [31:0] shadow_stream_base = '0;
  int          shadow_context_interval = 0;
  logic [15:0] shadow_loop = '0;
  logic [31:0] shadow_pps_seconds = '0;
  longint      shadow_frequency [CHANNELS];
  logic [31:0] shadow_carrier [CHANNELS];
  logic [31:0] shadow_table [CHANNELS][256];
  int          shadow_coefficient [2][128];
  longint      shadow_segment [2][16][4];
  int          shadow_segment_length = 16;
  int          shadow_segment_count = 1;
  longint      shadow_epoch = 0;
  longint      current_seconds = 0;
  longint      last_pps_ps = 0;

  function automatic void shadow_reset();
    shadow_run = 0;
    shadow_decim_log2 = 4;
    shadow_taps = 1;
    shadow_bank = 0;
    shadow_stream_base = '0;
    shadow_context_interval = 0;
    shadow_loop = '0;
    shadow_pps_seconds = '0;
    shadow_segment_length = 16;
    shadow_segment_count = 1;
    shadow_epoch = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      shadow_frequency[c] = 0;
      shadow_carrier[c] = '0;
    end
  endfunction

  function automatic void shadow_write(input logic [15:0] address, input logic [31:0] data);
    int c;
    if (address >= ADDRESS_TABLE && address < ADDRESS_TABLE + 16'h200) begin
      c = (address - ADDRESS_TABLE) >> 8;
      shadow_table[c][address[7:0]] = data;
    end else if (address >= ADDRESS_COEFFICIENT && address < ADDRESS_COEFFICIENT + 16'h100) begin
      shadow_coefficient[address[7]][address[6:0]] = int'(sign16(data[15:0]));
    end else if (address >= ADDRESS_SEGMENT && address < ADDRESS_SEGMENT + 16'h100) begin
      if (address[0]) shadow_segment[address[7]][address[6:3]][address[2:1]][63:32] = data;
      else shadow_segment[address[7]][address[6:3]][address[2:1]][31:0] = data;
    end else if (address >= 16'h010 && address < 16'h030) begin
      c = (address - 16'h010) >> 4;
      case (address[3:0])
        4'h0: shadow_frequency[c][31:0] = data;
        4'h1: shadow_frequency[c] = sign48({data[15:0], shadow_frequency[c][31:0]});
        4'h2: shadow_carrier[c] = data;
        default: ;
      endcase
    end else begin
      case (address)
        ADDRESS_RUN: shadow_run = int'(data[1:0]);
        ADDRESS_DECIM_LOG2: shadow_decim_log2 = int'(data[3:0]);
        ADDRESS_FIR_TAPS: shadow_taps = int'(data[7:0]);
        ADDRESS_BANK_SELECT: shadow_bank = int'(data[1:0]);
        ADDRESS_STREAM_ID_BASE: shadow_stream_base = data;
        ADDRESS_CONTEXT_INTERVAL: shadow_context_interval = int'(data[15:0]);
        ADDRESS_LOOP_CONTROL: shadow_loop = data[15:0];
        ADDRESS_PPS_SECONDS: shadow_pps_seconds = data;
        ADDRESS_SEGMENT_LENGTH: shadow_segment_length = int'(data[4:0]);
        ADDRESS_SEGMENT_COUNT: shadow_segment_count = int'(data[4:0]);
        ADDRESS_EPOCH: shadow_epoch = longint'(data);
        default: ;
      endcase
    end
  endfunction

  function automatic int effective_decim_log2();
    if (shadow_decim_log2 < 4) return 4;
    if (shadow_decim_log2 > 8) return 8;
    return shadow_decim_log2;
  endfunction

  function automatic int effective_taps();
    int limit;
    limit = 1 << effective_decim_log2();
    if (limit > 128) limit = 128;
    if (shadow_taps < 1) return 1;
    if (shadow_taps > limit) return limit;
    return shadow_taps;
  endfunction

  // Segment in use, from whole seconds
  function automatic int active_segment();
    longint index;
    int last;
    index = (current_seconds < shadow_epoch) ? 0 : (current_seconds - shadow_epoch) * 80000;
    if (index > 64'hffff_ffff) index = 64'hffff_ffff;
    last = (shadow_segment_count < 1) ? 0 : shadow_segment_count - 1;
    if ((index >> shadow_segment_length) < last) return int'(index >> shadow_segment_length);
    return last;
  endfunction

  // Evaluation index when the whole seconds fix it: before the epoch, or saturated
  function automatic bit index_known(output longint unsigned index);
    if (current_seconds < shadow_epoch) begin
      index = 0;
      return 1'b1;
    end
    if ((current_seconds - shadow_epoch) * 80000 >= 64'hffff_ffff) begin
      index = 64'hffff_ffff;
      return 1'b1;
    end
    index = 0;
    return 1'b0;
  endfunction

  // Ephemeris results of channel c at index U
  function automatic void ephemeris_at(input int c, input longint unsigned index, output longint delay,
                                       output longint delay_fs, output longint frequency, output longint rate,
                                       output longint hertz);
    int bank;
    int last;
    int segment;
    longint unsigned offset;
    longint c0;
    longint c1;
    longint c2;
    longint c3;
    longint velocity;
    longint acceleration;
    logic signed [127:0] wide;
    logic signed [127:0] factor;
    bank = (shadow_bank >> 1) & 1;
    last = (shadow_segment_count < 1) ? 0 : (shadow_segment_count > 16) ? 15 : shadow_segment_count - 1;
    segment = ((index >> shadow_segment_length) < last) ? int'(index >> shadow_segment_length) : last;
    offset = (index - (longint'(segment) << shadow_segment_length)) & 64'hffff_ffff;
    c0 = shadow_segment[bank][segment][0];
    c1 = shadow_segment[bank][segment][1];
    c2 = shadow_segment[bank][segment][2];
    c3 = shadow_segment[bank][segment][3];
    delay = ((c3 * offset + c2) * offset + c1) * offset + c0;
    velocity = (3 * c3 * offset + 2 * c2) * offset + c1;
    acceleration = 6 * c3 * offset + 2 * c2;
    wide = 128'(delay) * 128'sd390625000;
    delay_fs = longint'(wide >>> 37);
    factor = {96'd0, shadow_carrier[c]};
    wide = factor * 128'(velocity);
    frequency = sign48(48'(shadow_frequency[c] - longint'(wide >>> 18)));
    wide = factor * 128'(acceleration);
    wide = -(wide >>> 28);
    rate = sign48(wide[47:0]);
    wide = 128'(frequency) * 128'sd625;
    hertz = longint'(wide >>> 11);
  endfunction

  // Expected context values
  // With the index unknown, only a polynomial with c2 = c3 = 0 is predicted, and the delay only
  // when c1 = 0 too.
  function automatic bit expected_context(input int c, output longint hertz, output longint delay_fs,
                                          output bit delay_known);
    longint unsigned index;
    longint delay;
    longint frequency;
    longint nco_rate;
    longint rate;
    longint factor;
    logic [47:0] target;
    logic signed [95:0] product;
    int bank;
    int segment;
    if (index_known(index)) begin
      ephemeris_at(c, index, delay, delay_fs, frequency, nco_rate, hertz);
      delay_known = 1'b1;
      return 1'b1;
    end
    bank = (shadow_bank >> 1) & 1;
    segment = active_segment();
    if (shadow_segment[bank][segment][2] != 0 || shadow_segment[bank][segment][3] != 0) return 1'b0;
    rate = shadow_segment[bank][segment][1];
    factor = longint'({32'd0, shadow_carrier[c]});
    target = 48'(shadow_frequency[c] - ((factor * rate) >>> 18));
    hertz = (sign48(target) * 625) >>> 11;
    delay_known = (rate == 0);
    product = 96'(signed'(shadow_segment[bank][segment][0])) * 96'sd390625000;
    delay_fs = longint'(product >>> 37);
    return 1'b1;
  endfunction

  // Control packets on s_axis
  logic [15:0] write_addresses [$];
  logic [31:0] write_values [$];
  bit          control_busy = 1'b0;
  bit          control_abort = 1'b0;
  longint      control_last_edge = 0;
  int          control_message = 0;

  function automatic void write(input logic [15:0] address, input logic [31:0] data);
    write_addresses.push_back(address);
    write_values.push_back(data);
    shadow_write(address, data);
  endfunction

  // A write that the design must ignore
  function automatic void write_ignored(input logic [15:0] address, input logic [31:0] data);
    write_addresses.push_back(address);
    write_values.push_back(data);
  endfunction

  task automatic control_send(input logic [31:0] words [$]);
    int waited;
    while (control_busy) @(negedge clk_pkt);
    control_busy = 1'b1;
    control_abort = 1'b0;
    foreach (words[index]) begin
      bit moved;
      moved = 1'b0;
      waited = 0;
      @(negedge clk_pkt);
      s_axis_tdata = words[index];
      s_axis_tvalid = 1'b1;
      s_axis_tlast = (index == words.size() - 1);
      while (!moved && !control_abort) begin
        #(0.001);
        moved = s_axis_tready && rst_pkt_n;
        if (!moved) begin
          waited += 1;
          if (waited == 40000) check("s_axis_accepts", 1'b0, "s_axis_tready low for 40000 cycles");
          @(negedge clk_pkt);
        end
      end
      if (control_abort) break;
    end
    @(negedge clk_pkt);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    control_last_edge = adc_edges;
    control_busy = 1'b0;
  endtask

  // Queued writes, 48 pairs a packet
  task automatic flush_writes();
    while (write_addresses.size() > 0) begin
      logic [31:0] words [$];
      int pairs;
      pairs = (write_addresses.size() > 48) ? 48 : write_addresses.size();
      control_message += 1;
      words.push_back(32'h6000_0000 | (4 + 2 * pairs));
      words.push_back(32'h0000_00c5);
      words.push_back(32'h0);
      words.push_back(control_message);
      for (int p = 0; p < pairs; p++) begin
        words.push_back({16'h0000, write_addresses.pop_front()});
        words.push_back(write_values.pop_front());
      end
      control_send(words);
    end
  endtask

  // Sine/cosine table per the specification
  function automatic logic [31:0] table_word(input int k, input real amplitude);
    int sine;
    int cosine;
    sine = int'(amplitude * $sin(6.283185307179586 * k / 1024.0));
    cosine = int'(amplitude * $cos(6.283185307179586 * k / 1024.0));
    return {16'(cosine), 16'(sine)};
  endfunction

  // Chain model
  // It covers a constant NCO frequency and delay with no carrier loop trims.
  int          model_decim_log2 [CHANNELS];
  int          model_taps [CHANNELS];
  longint      model_coefficient [CHANNELS][128];
  longint      model_mu [CHANNELS];
  longint      model_frequency [CHANNELS];
  longint      model_rate [CHANNELS];
  logic [31:0] model_table [CHANNELS][256];
  longint      model_restart_edge [CHANNELS];
  longint      cic_response [CHANNELS][1276];
  int          cic_length [CHANNELS];
  longint      cic_cache [CHANNELS][longint];
  longint      fir_cache [CHANNELS][longint];

  function automatic void model_start(input int c);
    longint response [$];
    longint unsigned index;
    longint delay;
    longint delay_fs;
    longint hertz;
    int r;
    int bank;
    model_decim_log2[c] = effective_decim_log2();
    model_taps[c] = effective_taps();
    for (int k = 0; k < 128; k++) model_coefficient[c][k] = shadow_coefficient[shadow_bank & 1][k];
    if (index_known(index)) begin
      ephemeris_at(c, index, delay, delay_fs, model_frequency[c], model_rate[c], hertz);
    end else begin
      bank = (shadow_bank >> 1) & 1;
      delay = shadow_segment[bank][active_segment()][0];
      model_frequency[c] = shadow_frequency[c];
      model_rate[c] = 0;
    end
    model_mu[c] = (delay >> (model_decim_log2[c] + 16)) & 64'hffff;
    for (int k = 0; k < 256; k++) model_table[c][k] = shadow_table[c][k];
    r = 1 << model_decim_log2[c];
    response.push_back(1);
    repeat (5) begin
      longint widened [$];
      for (int j = 0; j < response.size() + r - 1; j++) widened.push_back(0);
      foreach (response[j]) for (int t = 0; t < r; t++) widened[j + t] += response[j];
      response = widened;
    end
    cic_length[c] = response.size();
    foreach (response[j]) cic_response[c][j] = response[j];
    cic_cache[c].delete();
    fir_cache[c].delete();
  endfunction

  // NCO phase k samples after a restart, with F and A loaded again every 1,024 samples
  function automatic logic [47:0] nco_phase(input int c, input longint k);
    longint period;
    longint offset;
    longint step;
    if (k < 0) return 48'(k * model_frequency[c]);
    period = k / 1024;
    offset = k % 1024;
    step = 1024 * model_frequency[c] + 523776 * model_rate[c];
    return 48'(period * step + offset * model_frequency[c] + model_rate[c] * (offset * (offset - 1) / 2));
  endfunction

  function automatic void nco_lookup(input int c, input logic [47:0] theta, output longint sine,
                                     output longint cosine);
    logic [31:0] word;
    longint table_sine;
    longint table_cosine;
    longint step;
    longint s1;
    longint c1;
    word = model_table[c][theta[45:38]];
    table_sine = sign16(word[15:0]);
    table_cosine = sign16(word[31:16]);
    step = (longint'(theta[37:28]) * 3217) >> 9;
    s1 = table_sine + ((table_cosine * step) >>> 20);
    c1 = table_cosine - ((table_sine * step) >>> 20);
    case (theta[47:46])
      2'd0: begin sine = s1; cosine = c1; end
      2'd1: begin sine = c1; cosine = -s1; end
      2'd2: begin sine = -s1; cosine = -c1; end
      default: begin sine = -c1; cosine = s1; end
    endcase
  endfunction

  function automatic longint model_cic(input int c, input longint n);
    longint sum_i;
    longint sum_q;
    longint round;
    int shift;
    if (cic_cache[c].exists(n)) return cic_cache[c][n];
    sum_i = 0;
    sum_q = 0;
    for (int j = 0; j < cic_length[c]; j++) begin
      logic [31:0] pair;
      logic [47:0] theta;
      longint sample_i;
      longint sample_q;
      longint sine;
      longint cosine;
      pair = adc_pair(c, n - j);
      sample_i = sign16(pair[15:0]);
      sample_q = sign16(pair[31:16]);
      theta = nco_phase(c, n - j - model_restart_edge[c]);
      nco_lookup(c, theta, sine, cosine);
      sum_i += cic_response[c][j] * ((sample_i * cosine + sample_q * sine + 16384) >>> 15);
      sum_q += cic_response[c][j] * ((sample_q * cosine - sample_i * sine + 16384) >>> 15);
    end
    shift = 5 * model_decim_log2[c] + 2;
    round = longint'(1) << (shift - 1);
    cic_cache[c][n] = {32'(saturate16((sum_i + round) >>> shift)), 32'(saturate16((sum_q + round) >>> shift))};
    return cic_cache[c][n];
  endfunction

  function automatic longint model_fir(input int c, input longint n);
    longint sum_i;
    longint sum_q;
    longint r;
    if (fir_cache[c].exists(n)) return fir_cache[c][n];
    r = longint'(1) << model_decim_log2[c];
    sum_i = 0;
    sum_q = 0;
    for (int k = 0; k < model_taps[c]; k++) begin
      longint value;
      value = model_cic(c, n - k * r);
      sum_i += model_coefficient[c][k] * longint'(signed'(value[63:32]));
      sum_q += model_coefficient[c][k] * longint'(signed'(value[31:0]));
    end
    fir_cache[c][n] = {32'(saturate16((sum_i + 16384) >>> 15)), 32'(saturate16((sum_q + 16384) >>> 15))};
    return fir_cache[c][n];
  endfunction

  function automatic longint farrow(input longint x0, input longint x1, input longint x2, input longint x3,
                                    input longint mu);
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
    return saturate16(x1 + ((v0 * 10923 + 32768) >>> 16));
  endfunction

  // Output {I, Q} of the instant ending at edge n
  function automatic logic [31:0] model_output(input int c, input longint n);
    longint f [4];
    longint r;
    longint out_i;
    longint out_q;
    r = longint'(1) << model_decim_log2[c];
    for (int k = 0; k < 4; k++) f[k] = model_fir(c, n - k * r);
    out_i = farrow(longint'(signed'(f[0][63:32])), longint'(signed'(f[1][63:32])),
                   longint'(signed'(f[2][63:32])), longint'(signed'(f[3][63:32])), model_mu[c]);
    out_q = farrow(longint'(signed'(f[0][31:0])), longint'(signed'(f[1][31:0])),
                   longint'(signed'(f[2][31:0])), longint'(signed'(f[3][31:0])), model_mu[c]);
    return {16'(out_i), 16'(out_q)};
  endfunction

  function automatic void model_set_restart(input int c, input longint restart_edge);
    model_restart_edge[c] = restart_edge;
    cic_cache[c].delete();
    fir_cache[c].delete();
  endfunction

  // Reference model outputs
  logic [32:0] expected_file [CHANNELS][0:4095];
  int          expected_count [CHANNELS];

  // Stream checker
  typedef enum int {CHECK_NONE, CHECK_FILE, CHECK_MODEL} data_check_t;
  typedef enum int {STOP_NONE, STOP_LOSS, STOP_GATE, STOP_SLIP, STOP_RELOAD} stop_t;

  data_check_t data_check [CHANNELS];
  logic [31:0] stream_base_new = '0;
  logic [31:0] stream_base_old = '0;
  bit          run_active [CHANNELS];
  bit          run_data_ok [CHANNELS];
  longint      run_first_n [CHANNELS];
  longint      run_next_n [CHANNELS];
  longint      run_first_stamp [CHANNELS];
  longint      run_next_stamp [CHANNELS];
  int          run_packets [CHANNELS];
  int          run_skipped [CHANNELS];
  int          run_decim_log2 [CHANNELS];
  int          run_taps [CHANNELS];
  int          run_count [CHANNELS];
  int          runs_expected [CHANNELS];
  longint      expect_first_n [CHANNELS];
  bit          expect_slip [CHANNELS];
  int          file_index [CHANNELS];
  bit          restart_pending [CHANNELS];
  longint      restart_stamp [CHANNELS];
  bit          restart_slip [CHANNELS];
  int          restart_contexts [CHANNELS];
  int          slip_contexts [CHANNELS];
  int          drop_contexts [CHANNELS];
  int          repeat_contexts [CHANNELS];
  int          shift_outputs [CHANNELS];
  int          repeat_outputs [CHANNELS];
  int          drop_outputs [CHANNELS];
  int          count_state [4];
  int          count_last [4];
  int          dropped_packets [4];
  bit          drops_allowed = 1'b0;
  bit          stamps_followed = 1'b0;
  bit          shifts_allowed = 1'b0;
  longint      context_last_periodic [CHANNELS];
  int          context_periodic [CHANNELS];
  stop_t       stop_kind [CHANNELS];
  longint      stop_edge [CHANNELS];
  int          lost_packets = 0;
  int          duplicate_packets = 0;
  real         restart_error_max = 0.0;
  real         run_stamp_error [CHANNELS];
  longint      run_restart_edge [CHANNELS];
  longint      unmodelled_from [CHANNELS] = '{-1, -1};

  // Data packets that came before the restart context of their run
  logic [31:0] held_words [CHANNELS][$];
  int          replaying = 0;
  int          late_restart_contexts = 0;
  int          runs_with_dropped_start = 0;
  longint      late_offset = 0;
  int          data_packets_total [CHANNELS];
  int          context_packets_total [CHANNELS];
  int          window_start = 32;
  int          window_length = 192;
  int          window_samples [CHANNELS];
  longint      first_data_ps = 0;
  longint      last_data_ps = 0;

  // Restarts placed at known load cycles, by each run's first output instant and the stop before it
  longint      planned_first [CHANNELS][$];
  longint      planned_stop [CHANNELS][$];

  // Context values kept for a check of their own, in place of the prediction from the registers
  bit          context_record = 1'b0;
  longint      recorded_edge [CHANNELS][$];
  logic [63:0] recorded_hertz [CHANNELS][$];
  logic [63:0] recorded_delay [CHANNELS][$];

  // Data packets kept for a test's own checks, each with the instant of its first sample in the
  // present run (-1 where the run's instants are not known)
  bit          data_record = 1'b0;
  logic [31:0] recorded_words [CHANNELS][$];
  longint      recorded_first [CHANNELS][$];

  bit          phase_log_on = 1'b0;
  int          context_settle [CHANNELS] = '{0, 0};
  longint      stop_ps [CHANNELS] = '{0, 0};
  longint      context_last_claim [CHANNELS] = '{0, 0};
  longint      pkt_reset_ps = 0;
  int          skipped_packets [CHANNELS] = '{0, 0};
  int          packets_before_jump [CHANNELS] = '{-1, -1};
  real         phase_last = 0.0;
  real         phase_steps [$];

  // Reloads of R or N while running
  // The fate of the packet open at the reload is 1 when it must be finished, 0 when it must be
  // discarded and -1 when the reload's timing leaves it open.
  string       reload_name [CHANNELS];
  string       reload_change [CHANNELS];
  longint      reload_restart_edge [CHANNELS];
  longint      reload_open_first [CHANNELS];
  longint      reload_open_last [CHANNELS];
  int          reload_open_fate [CHANNELS];
  int          reload_packets_due [CHANNELS];
  int          reload_contexts_before [CHANNELS];
  bit          reload_restarted [CHANNELS];
  longint      reload_found_edge [CHANNELS];
  bit          reload_outputs_ok [CHANNELS];

  function automatic void checker_reset();
    for (int c = 0; c < CHANNELS; c++) begin
      data_check[c] = CHECK_MODEL;
      run_active[c] = 1'b0;
      run_data_ok[c] = 1'b1;
      run_count[c] = 0;
      runs_expected[c] = 0;
      expect_first_n[c] = -1;
      expect_slip[c] = 1'b0;
      run_packets[c] = 0;
      restart_pending[c] = 1'b0;
      restart_contexts[c] = 0;
      slip_contexts[c] = 0;
      drop_contexts[c] = 0;
      repeat_contexts[c] = 0;
      shift_outputs[c] = 0;
      repeat_outputs[c] = 0;
      drop_outputs[c] = 0;
      context_periodic[c] = 0;
      context_last_periodic[c] = -1;
      stop_kind[c] = STOP_NONE;
      data_packets_total[c] = 0;
      context_packets_total[c] = 0;
      window_samples[c] = 0;
      expected_count[c] = 0;
      file_index[c] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      count_state[s] = 1;
      count_last[s] = 0;
      dropped_packets[s] = 0;
    end
  endfunction

  // Checker state after rst_pkt_n
  function automatic void checker_pkt_reset();
    for (int c = 0; c < CHANNELS; c++) begin
      run_active[c] = 1'b0;
      restart_pending[c] = 1'b0;
      context_last_periodic[c] = -1;
      stop_kind[c] = STOP_NONE;
    end
    for (int s = 0; s < 4; s++) count_state[s] = 1;
  endfunction

  // Packet count of stream s (2c data, 2c + 1 context)
  function automatic int check_count(input int s, input int count, input int skipped, input string kind);
    int gap;
    if (count_state[s] == 1) begin
      gap = count;
    end else begin
      gap = (count - count_last[s] - 1) & 15;
    end
    if (count_state[s] != 0) begin
      if (skipped >= 0) begin
        check({kind, "_packet_count"}, gap == (skipped & 15),
              $sformatf("stream %0d count %0d after %0d, %0d packets dropped", s, count, count_last[s], skipped));
      end else if (drops_allowed) begin
        dropped_packets[s] += gap;
      end else begin
        check({kind, "_packet_count"}, gap == 0,
              $sformatf("stream %0d count %0d after %0d", s, count, count_last[s]));
        if (gap != 0) lost_packets += gap;
      end
    end
    count_last[s] = count;
    count_state[s] = 2;
    return gap;
  endfunction

  // First instant of a new run, searched outwards from an edge
  function automatic bit run_matches(input int c, input longint n, input logic [31:0] words [$]);
    longint r;
    r = longint'(1) << model_decim_log2[c];
    model_set_restart(c, n - (model_taps[c] + 7) * r + 1 - late_offset);
    if (model_output(c, n) != words[5]) return 1'b0;
    for (int j = 1; j < PACKET_SAMPLES; j++)
      if (model_output(c, n + j * r) != words[5 + j]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic longint find_first_instant(input int c, input longint around, input int window,
                                                input logic [31:0] words [$]);
    longint r;
    longint span;
    r = longint'(1) << model_decim_log2[c];
    span = (model_taps[c] + 7) * r - 1;
    for (int offset = 0; offset <= window; offset++) begin
      for (int sign = 0; sign < 2; sign++) begin
        longint n;
        if (sign == 1 && offset == 0) continue;
        n = (sign == 0) ? around + offset : around - offset;
        if (n - span < 0 || n + PACKET_SAMPLES * r >= adc_edges) continue;
        if (run_matches(c, n, words)) return n;
      end
    end
    return -1;
  endfunction

  // Late counts the packets of the new run that were dropped before this one
  function automatic void start_run(input int c, input longint total_ps, input longint claim_ps, input bit exact,
                                    input logic [31:0] words [$], input int late = 0);
    longint nearest;
    longint n;
    longint r;
    longint span;
    longint restart_edge;
    real error;
    int window;
    bit predicted;
    bit slip_cut;
    bit reload_cut;

    slip_cut = run_active[c] && stop_kind[c] == STOP_SLIP && run_data_ok[c] && data_check[c] == CHECK_MODEL;
    reload_cut = run_active[c] && stop_kind[c] == STOP_RELOAD;

    // Old run's committed packets
    if (run_active[c] && stop_kind[c] != STOP_NONE && stop_kind[c] != STOP_SLIP && !reload_cut) begin
      longint old_r;
      longint margin;
      longint low;
      longint high;
      old_r = longint'(1) << run_decim_log2[c];
      margin = 2 * old_r + 160;
      if (stop_kind[c] == STOP_LOSS) begin
        low = (stop_edge[c] - margin - run_first_n[c] - 31 * old_r);
        high = (stop_edge[c] + 16 - run_first_n[c] - 31 * old_r);
      end else begin
        low = (stop_edge[c] - margin - run_first_n[c]);
        high = (stop_edge[c] + 64 - run_first_n[c]);
      end
      low = (low < 0) ? 0 : low / (32 * old_r) + 1;
      high = (high < 0) ? 0 : high / (32 * old_r) + 1;
      check("stop_delivers_committed_packets", run_packets[c] + run_skipped[c] >= low,
            $sformatf("channel %0d sent or dropped %0d packets of its run, at least %0d were complete", c,
                      run_packets[c] + run_skipped[c], low));
      check("stop_sends_no_extra_packet", run_packets[c] + run_skipped[c] <= high,
            $sformatf("channel %0d sent or dropped %0d packets of its run, at most %0d could be", c,
                      run_packets[c] + run_skipped[c], high));
      if (run_packets[c] + run_skipped[c] < low) lost_packets += int'(low) - run_packets[c] - run_skipped[c];
      if (run_packets[c] + run_skipped[c] > high) duplicate_packets += run_packets[c] + run_skipped[c] - int'(high);
    end
    stop_kind[c] = STOP_NONE;

    model_start(c);
    r = longint'(1) << model_decim_log2[c];
    span = (model_taps[c] + 7) * r - 1;
    late_offset = late * PACKET_SAMPLES * r;
    if (late > 0 && expect_first_n[c] >= 0) expect_first_n[c] += late_offset;
    nearest = nearest_edge(claim_ps);
    window = exact ? 6 : 60;
    n = -1;
    predicted = 1'b1;
    if (expect_first_n[c] >= 0 && data_check[c] == CHECK_MODEL) begin
      n = expect_first_n[c];
      if (!run_matches(c, n, words)) begin
        n = find_first_instant(c, nearest, window, words);
        if (n < 0) n = find_first_instant(c, expect_first_n[c], 1100, words);
      end
      predicted = (n == expect_first_n[c]);
      check("first_instant_as_predicted", predicted,
            $sformatf("channel %0d first output at edge %0d, predicted %0d", c, n, expect_first_n[c]));
      expect_first_n[c] = -1;
    end else if (expect_first_n[c] >= 0) begin
      n = expect_first_n[c];
      check("first_instant_as_predicted", nearest - n <= 3 && n - nearest <= 3,
            $sformatf("channel %0d first stamp at edge %0d, predicted %0d", c, nearest, n));
      expect_first_n[c] = -1;
    end else if (data_check[c] == CHECK_MODEL) begin
      n = find_first_instant(c, nearest, window, words);
      if (n < 0) begin
        n = find_first_instant(c, nearest, 1100, words);
        check("first_stamp_near_first_instant", n < 0, $sformatf("channel %0d first output at edge %0d, stamp at edge %0d",
                                                               c, n, nearest));
      end
      check("first_sample_found", n >= 0,
            $sformatf("channel %0d: no instant near edge %0d gives %08x %08x", c, nearest, words[5], words[6]));
    end else if (cycle_base_known) begin
      // Aligned instant nearest to the stamp
      longint phase;
      phase = (nearest - span - cycle_base) & 1023;
      n = (phase < 512) ? nearest - phase : nearest + (1024 - phase);
    end
    run_data_ok[c] = (n >= 0);
    if (n < 0) n = nearest;
    restart_edge = n - span - late_offset;
    late_offset = 0;
    model_set_restart(c, restart_edge);

    // Old run's packets around a slip
    // Every packet complete before the slip is sent and none finishes after the restart. The packet
    // open at the slip is checked as it arrives, and here only that the count does not show it. The
    // margin covers the channel's latency.
    if (slip_cut && run_data_ok[c]) begin
      longint old_r;
      longint margin;
      int sent;
      int finished;
      int possible;
      int gap;
      old_r = longint'(1) << run_decim_log2[c];
      margin = 2 * old_r + 160;
      sent = run_packets[c] + run_skipped[c];
      gap = (data_count_gap(c, words[0]) - late) & 15;
      note($sformatf("channel %0d slip at edge %0d, restart at edge %0d, %0d packets of the run sent or dropped",
                     c, stop_edge[c], restart_edge, sent));
      finished = 0;
      possible = 0;
      for (longint first = run_first_n[c]; first <= stop_edge[c] + 64; first += 32 * old_r) begin
        if (first + 31 * old_r + margin <= stop_edge[c]) finished += 1;
        if (first + 31 * old_r <= restart_edge + 16) possible += 1;
      end
      check("slip_keeps_complete_packets", sent >= finished,
            $sformatf("channel %0d sent or dropped %0d packets of its run, %0d were complete before the slip at edge %0d",
                      c, sent, finished, stop_edge[c]));
      check("slip_discards_unfinished_packet", sent <= possible,
            $sformatf("channel %0d sent or dropped %0d packets of its run, at most %0d could finish before edge %0d",
                      c, sent, possible, restart_edge));
      check("slip_discards_open_packet", drops_allowed || count_state[2 * c] != 2 || gap == 0,
            $sformatf("channel %0d new run starts at count %0d after %0d, so the packet open at the slip was counted",
                      c, words[0][19:16], count_last[2 * c]));
      if (sent < finished) lost_packets += finished - sent;
      if (sent > possible) duplicate_packets += sent - possible;
    end

    // Old run's packets around a reload
    if (reload_cut) begin
      int sent;
      int gap;
      sent = run_packets[c] + run_skipped[c];
      gap = (int'(words[0][19:16]) - count_last[2 * c] - 1) & 15;
      note($sformatf("channel %0d restarted at edge %0d after %0s, %0d packets of the run sent or dropped, %0d due",
                     c, restart_edge, reload_change[c], sent, reload_packets_due[c]));
      if (reload_open_fate[c] == 1)
        check({reload_name[c], "_reload_finishes_open_packet"}, sent >= reload_packets_due[c],
              $sformatf("channel %0d sent or dropped %0d packets of its run, %0d were due, the open one ending at edge %0d",
                        c, sent, reload_packets_due[c], reload_open_last[c]));
      if (reload_open_fate[c] == 0) begin
        check({reload_name[c], "_reload_discards_unfinished_packet"}, sent <= reload_packets_due[c],
              $sformatf("channel %0d sent or dropped %0d packets of its run, at most %0d could finish before edge %0d",
                        c, sent, reload_packets_due[c], restart_edge));
        check({reload_name[c], "_reload_discards_unfinished_packet"}, count_state[2 * c] != 2 || gap == 0,
              $sformatf("channel %0d new run starts at count %0d after %0d, so the discarded packet was counted",
                        c, words[0][19:16], count_last[2 * c]));
      end
      reload_restarted[c] = 1'b1;
      reload_found_edge[c] = restart_edge;
      reload_outputs_ok[c] = run_data_ok[c];
    end

    // Restart at a load cycle
    if (!predicted) begin
      cycle_base = restart_edge;
      cycle_base_known = 1'b1;
    end else if (cycle_base_known && !expect_slip[c]) begin
      check("restart_at_load_cycle", ((restart_edge - cycle_base) & 1023) == 0,
            $sformatf("channel %0d restarted at cycle number %0d", c, (restart_edge - cycle_base) & 1023));
    end else if (!expect_slip[c]) begin
      cycle_base = restart_edge;
      cycle_base_known = 1'b1;
    end
    check("restart_slip_bit", restart_slip[c] == expect_slip[c],
          $sformatf("channel %0d slip bit %0d, expected %0d", c, restart_slip[c], expect_slip[c]));
    expect_slip[c] = 1'b0;

    // First stamp against the reference
    error = real'(claim_ps - edge_time_ps[n]) / SAMPLE_PERIOD_PS;
    run_stamp_error[c] = error;
    run_restart_edge[c] = restart_edge;
    if (exact) begin
      check("first_stamp_within_two_periods", error <= 2.0 && error >= -2.0,
            $sformatf("channel %0d first stamp %0.2f periods from the reference of edge %0d", c, error, n));
      if (error < 0) error = -error;
      if (error > restart_error_max) restart_error_max = error;
    end else begin
      check("first_stamp_after_ref_reset", error <= 2.0 && error >= -48.0,
            $sformatf("channel %0d first stamp %0.2f periods from the approximate reference", c, error));
    end

    run_active[c] = 1'b1;
    run_first_n[c] = n - late * PACKET_SAMPLES * r;
    run_next_n[c] = n;
    run_first_stamp[c] = total_ps - late * r * SAMPLE_PERIOD_PS32;
    run_next_stamp[c] = total_ps;
    run_packets[c] = 0;
    run_skipped[c] = late;
    unmodelled_from[c] = -1;
    run_decim_log2[c] = model_decim_log2[c];
    run_taps[c] = model_taps[c];
    run_count[c] += 1;
    file_index[c] = 0;
    context_last_periodic[c] = -1;
  endfunction

  function automatic bit decode_time(input logic [31:0] seconds, input logic [31:0] high, input logic [31:0] low,
                                     input string kind, output longint total_ps, output longint claim_ps,
                                     output bit exact);
    longint picoseconds;
    picoseconds = {high, low};
    check({kind, "_picoseconds_in_range"}, picoseconds < PS_PER_SECOND, $sformatf("%0d ps", picoseconds));
    total_ps = longint'(seconds) * PS_PER_SECOND + picoseconds;
    // Seconds that no PPS set are reported once, then taken from the last PPS.
    if (!epoch_zero_ps.exists(longint'(seconds))) begin
      check("stamp_seconds_as_written", 1'b0,
            $sformatf("%s stamp with seconds %0d, the last PPS set %0d", kind, seconds, current_seconds));
      epoch_zero_ps[longint'(seconds)] = last_pps_ps;
      epoch_exact[longint'(seconds)] = 1'b1;
    end
    claim_ps = epoch_zero_ps[longint'(seconds)] + picoseconds;
    exact = epoch_exact[longint'(seconds)];
    return 1'b1;
  endfunction

  function automatic int stream_channel(input logic [31:0] id, input int kind);
    for (int c = 0; c < CHANNELS; c++) begin
      if (id == stream_base_new + 2 * c + kind || id == stream_base_old + 2 * c + kind) return c;
    end
    return -1;
  endfunction

  // Packets of channel c's data stream missing before this header
  function automatic int data_count_gap(input int c, input logic [31:0] header);
    if (count_state[2 * c] != 2) return int'(header[19:16]);
    return (int'(header[19:16]) - count_last[2 * c] - 1) & 15;
  endfunction

  // Simulated time of a stamp whose second a PPS set, or -1
  function automatic longint stamp_claim(input longint total_ps);
    longint seconds;
    seconds = total_ps / PS_PER_SECOND;
    if (!epoch_zero_ps.exists(seconds) || !epoch_exact[seconds]) return -1;
    return epoch_zero_ps[seconds] + total_ps % PS_PER_SECOND;
  endfunction

  // Planned run that a packet stamped at claim_ps belongs to, or -1, with the packet's place in it
  function automatic int planned_run(input int c, input longint claim_ps, output int index);
    longint packet;
    longint n;
    index = -1;
    if (claim_ps < 0 || planned_first[c].size() == 0) return -1;
    packet = PACKET_SAMPLES * (longint'(1) << effective_decim_log2());
    n = nearest_edge(claim_ps);
    for (int k = planned_first[c].size() - 1; k >= 0; k--) begin
      longint offset;
      offset = n - planned_first[c][k] + 3;
      if (offset < 0) continue;
      if (offset % packet > 6) return -1;
      index = int'(offset / packet);
      return k;
    end
    return -1;
  endfunction

  // Packets of the pending run dropped before one with this stamp, or -1 if it does not belong to that run
  // A packet of a planned run pairs only with a restart context of the same run, stamped for that
  // packet or an earlier one.
  function automatic int packets_before_in_run(input int c, input longint total_ps, input logic [31:0] header);
    longint step_ps;
    int plan;
    int index;
    int context_index;
    plan = planned_run(c, stamp_claim(total_ps), index);
    if (plan >= 0) begin
      if (!restart_pending[c]) return -1;
      if (planned_run(c, stamp_claim(restart_stamp[c]), context_index) != plan || context_index > index) return -1;
      return index;
    end
    if (!restart_pending[c] || total_ps < restart_stamp[c]) return -1;
    step_ps = (longint'(1) << effective_decim_log2()) * SAMPLE_PERIOD_PS32;
    if ((total_ps - restart_stamp[c]) % step_ps != 0) return -1;
    if ((total_ps - restart_stamp[c]) / step_ps > data_count_gap(c, header)) return -1;
    return int'((total_ps - restart_stamp[c]) / step_ps);
  endfunction

  // Whether a data packet carries on the channel's present run, counting dropped packets
  function automatic bit follows_run(input int c, input longint total_ps, input logic [31:0] header);
    longint step_ps;
    longint delta;
    if (!run_active[c]) return 1'b0;
    if (shifts_allowed || stop_kind[c] == STOP_RELOAD) return 1'b1;
    step_ps = (longint'(1) << run_decim_log2[c]) * SAMPLE_PERIOD_PS32;
    delta = total_ps - run_next_stamp[c];
    if (delta == 0) return 1'b1;
    return drops_allowed && delta > 0 && delta % step_ps == 0
           && ((delta / step_ps) & 15) == data_count_gap(c, header);
  endfunction

  // Held packets go through the checks once their restart context is in, or when no context can come
  function automatic void replay_held(input int c);
    logic [31:0] words [$];
    logic [31:0] held [$];
    held = held_words[c];
    held_words[c].delete();
    replaying += 1;
    while (held.size() >= DATA_WORDS) begin
      words.delete();
      repeat (DATA_WORDS) words.push_back(held.pop_front());
      check_data_packet(words);
    end
    replaying -= 1;
  endfunction

  // Held packets of planned runs go on as if each run's first packet had its restart context, so that
  // the rest of the run is still checked
  function automatic void adopt_held(input int c);
    logic [31:0] words [$];
    logic [31:0] held [$];
    held = held_words[c];
    held_words[c].delete();
    replaying += 1;
    while (held.size() >= DATA_WORDS) begin
      longint total_ps;
      int index;
      words.delete();
      repeat (DATA_WORDS) words.push_back(held.pop_front());
      total_ps = longint'(words[2]) * PS_PER_SECOND + longint'({words[3], words[4]});
      if (planned_run(c, stamp_claim(total_ps), index) >= 0) begin
        restart_pending[c] = 1'b1;
        restart_stamp[c] = total_ps;
        restart_slip[c] = 1'b0;
      end
      check_data_packet(words);
    end
    replaying -= 1;
  endfunction

  function automatic void check_data_packet(input logic [31:0] words [$]);
    int c;
    longint total_ps;
    longint claim_ps;
    bit exact;
    longint r;
    longint step_ps;
    int skipped;
    bit new_run;
    int late;
    int plan;
    int plan_index;
    check("data_packet_length", words.size() == DATA_WORDS, $sformatf("%0d words", words.size()));
    if (words.size() != DATA_WORDS) return;
    check("data_header", words[0][27:20] == 8'b0000_0110 && words[0][15:0] == DATA_WORDS,
          $sformatf("header %08x", words[0]));
    c = stream_channel(words[1], 0);
    check("data_stream_id", c >= 0, $sformatf("stream ID %08x", words[1]));
    if (c < 0) return;
    if (!decode_time(words[2], words[3], words[4], "data", total_ps, claim_ps, exact)) return;

    // A packet of a new run can leave before the run's restart context, which sits in another queue
    late = packets_before_in_run(c, total_ps, words[0]);
    plan = planned_run(c, exact ? claim_ps : -1, plan_index);
    if (replaying == 0 && late < 0 && run_count[c] < runs_expected[c]
        && (plan >= 0 || !follows_run(c, total_ps, words[0]))) begin
      foreach (words[k]) held_words[c].push_back(words[k]);
      if (held_words[c].size() > 11 * DATA_WORDS) begin
        check("restart_context_paired_by_stamp", 1'b0,
              $sformatf("channel %0d sent 12 data packets of a new run with no restart context", c));
        replay_held(c);
      end
      return;
    end
    data_packets_total[c] += 1;
    if (pkt_reset_ps > 0)
      check("R1 pkt_reset_sends_nothing_stale", claim_ps >= pkt_reset_ps - 1_000_000,
            $sformatf("channel %0d data packet stamped %0d ns before rst_pkt_n", c, (pkt_reset_ps - claim_ps) / 1000));
    if (first_data_ps == 0) first_data_ps = now_ps();
    last_data_ps = now_ps();

    new_run = late >= 0;
    skipped = 0;
    if (new_run) begin
      // A planned run takes its first instant and the stop before it from the plan
      if (plan >= 0) begin
        int context_index;
        longint restart;
        restart = planned_first[c][plan] - (longint'(effective_taps() + 7) << effective_decim_log2()) + 1;
        void'(planned_run(c, stamp_claim(restart_stamp[c]), context_index));
        note($sformatf("channel %0d run restarted at edge %0d: restart context stamped for its packet %0d, first data packet sent is its packet %0d, data count gap %0d",
                       c, restart, context_index, late, data_count_gap(c, words[0])));
        check("full_queue_counts_dropped_packets", data_count_gap(c, words[0]) >= late,
              $sformatf("channel %0d first data packet sent of the run restarted at edge %0d is its packet %0d, but the data count shows %0d dropped",
                        c, restart, late, data_count_gap(c, words[0])));
        expect_first_n[c] = planned_first[c][plan];
        stop_kind[c] = STOP_GATE;
        stop_edge[c] = planned_stop[c][plan];
        repeat (plan + 1) begin
          void'(planned_first[c].pop_front());
          void'(planned_stop[c].pop_front());
        end
      end
      restart_pending[c] = 1'b0;
      // The old run's packets that the count shows as dropped
      if (drops_allowed && run_active[c]) run_skipped[c] += data_count_gap(c, words[0]) - late;
      if (late > 0 && plan < 0) begin
        check("restart_context_keeps_dropped_packet_stamp", 1'b1, "");
        runs_with_dropped_start += 1;
        note($sformatf("channel %0d new run's first %0d data packets dropped, its restart context has their stamp",
                       c, late));
      end
      start_run(c, total_ps, claim_ps, exact, words, late);
      check("new_run_stream_id", words[1] == stream_base_new + 2 * c, $sformatf("stream ID %08x", words[1]));
    end else if (!run_active[c]) begin
      check("data_preceded_by_restart_context", 1'b0,
            $sformatf("channel %0d data packet at %0d ps with no restart context before it", c, total_ps));
      duplicate_packets += 1;
      start_run(c, total_ps, claim_ps, exact, words);
    end else begin
      longint delta;
      if (stop_kind[c] == STOP_RELOAD) begin
        longint opened;
        opened = exact ? nearest_edge(claim_ps) : run_next_n[c];
        check({reload_name[c], "_reload_opens_no_packet"}, opened <= stop_edge[c] + 32,
              $sformatf("channel %0d opened a data packet at edge %0d, %0d cycles after %0s, before any restart",
                        c, opened, opened - stop_edge[c], reload_change[c]));
        if (reload_open_fate[c] == 0 && opened >= reload_open_first[c] - 4 && opened <= reload_open_first[c] + 4)
          check({reload_name[c], "_reload_discards_unfinished_packet"}, 1'b0,
                $sformatf("channel %0d sent the packet open at the reload, which ends at edge %0d, after the restart at %0d",
                          c, reload_open_last[c], reload_restart_edge[c]));
        // A packet that should not exist sets the stamp that the next one follows
        if (opened > stop_edge[c] + 32) begin
          run_next_stamp[c] = total_ps;
          run_next_n[c] = opened;
        end
      end
      r = longint'(1) << run_decim_log2[c];
      step_ps = r * SAMPLE_PERIOD_PS32;
      delta = total_ps - run_next_stamp[c];
      if (delta == 0) begin
        skipped = 0;
      end else if (drops_allowed && delta > 0 && delta % step_ps == 0) begin
        skipped = int'(delta / step_ps);
        run_next_n[c] += skipped * PACKET_SAMPLES * r;
      end else if (shifts_allowed && delta != 0) begin
        real outputs;
        longint whole;
        outputs = real'(delta) / (real'(r) * SAMPLE_PERIOD_PS);
        whole = longint'(outputs);
        check("stamp_shift_whole_outputs",
              whole != 0 && whole >= -4 && whole <= 4 && (outputs - whole) * r * SAMPLE_PERIOD_PS < 2.0
              && (outputs - whole) * r * SAMPLE_PERIOD_PS > -2.0,
              $sformatf("channel %0d stamp moved by %0d ps", c, delta));
        shift_outputs[c] += int'(whole);
        if (whole < 0) repeat_outputs[c] += int'(-whole);
        else drop_outputs[c] += int'(whole);
      end else begin
        check("data_stamp_continuous", 1'b0,
              $sformatf("channel %0d stamp %0d ps, expected %0d ps", c, total_ps, run_next_stamp[c]));
        if (delta < 0) duplicate_packets += 1;
        else lost_packets += 1;
        skipped = -1;
      end
      if (delta == 0 || skipped > 0) check("data_stamp_continuous", 1'b1, "");

      // The packet open at a slip must not come
      // The bench notes a slip made by the reference up to about 30 cycles before it is seen, so a
      // packet that ends within 48 cycles of the noted edge is not judged.
      if (stop_kind[c] == STOP_SLIP && run_data_ok[c] && data_check[c] == CHECK_MODEL) begin
        longint last;
        last = run_next_n[c] + (PACKET_SAMPLES - 1) * r;
        if (run_next_n[c] <= stop_edge[c] && last > stop_edge[c] + 48) begin
          check("slip_discards_open_packet", 1'b0,
                $sformatf("channel %0d sent its data packet of instants %0d to %0d, open at the slip after edge %0d with %0d of its samples after it",
                          c, run_next_n[c], last, stop_edge[c], (last - stop_edge[c] - 1) / r + 1));
          duplicate_packets += 1;
        end
      end
    end
    void'(check_count(2 * c, int'(words[0][19:16]), new_run ? -1 : skipped, "data"));
    if (skipped > 0) begin
      skipped_packets[c] += skipped;
      run_skipped[c] += skipped;
      if (packets_before_jump[c] < 0) packets_before_jump[c] = run_packets[c];
    end

    // Samples
    r = longint'(1) << run_decim_log2[c];
    if (data_check[c] == CHECK_MODEL && run_data_ok[c]) begin
      cic_cache[c].delete();
      fir_cache[c].delete();
      for (int j = 0; j < PACKET_SAMPLES; j++) begin
        logic [31:0] expected;
        // Outputs that the reload may reach are not modelled
        if (stop_kind[c] == STOP_RELOAD && run_next_n[c] + j * r + 2 * r + 160 > stop_edge[c]) continue;
        if (unmodelled_from[c] >= 0 && run_next_n[c] + j * r + 2 * r + 160 > unmodelled_from[c]) continue;
        expected = model_output(c, run_next_n[c] + j * r);
        if (stamps_followed && exact && !shifts_allowed) begin
          longint instant;
          real error;
          instant = run_next_n[c] + j * r;
          error = (real'(claim_ps - edge_time_ps[instant]) + real'(j * r) * SAMPLE_PERIOD_PS) / SAMPLE_PERIOD_PS;
          check("sample_stamps_follow_reference", error <= 2.0 && error >= -2.0,
                $sformatf("channel %0d sample %0d of the packet stamped %0d ps is %0.2f periods from the reference time of its ADC sample at edge %0d",
                          c, j, total_ps, error, instant));
        end
        if (run_packets[c] == 0)
          check("R3 restart_clears_filters", words[5 + j] == expected,
                $sformatf("channel %0d first packet sample %0d: %08x, expected %08x", c, j, words[5 + j], expected));
        check("data_matches_model", words[5 + j] == expected,
              $sformatf("channel %0d sample %0d of instant %0d: %08x, expected %08x", c, j,
                        run_next_n[c] + j * r, words[5 + j], expected));
      end
    end else if (data_check[c] == CHECK_FILE) begin
      for (int j = 0; j < PACKET_SAMPLES; j++) begin
        if (file_index[c] < expected_count[c]) begin
          check("data_matches_expected_file", words[5 + j] == expected_file[c][file_index[c]][31:0],
                $sformatf("channel %0d output %0d: %08x, expected %08x", c, file_index[c], words[5 + j],
                          expected_file[c][file_index[c]][31:0]));
        end
        file_index[c] += 1;
      end
    end

    if (c == 0 && phase_log_on) begin
      for (int j = 0; j < PACKET_SAMPLES; j++) begin
        real angle;
        real step;
        angle = $atan2(real'(sign16(words[5 + j][15:0])), real'(sign16(words[5 + j][31:16])));
        step = angle - phase_last;
        while (step > 3.141592653589793) step -= 6.283185307179586;
        while (step < -3.141592653589793) step += 6.283185307179586;
        if (run_packets[c] > 0 || j > 0) phase_steps.push_back(step);
        phase_last = angle;
      end
    end

    // Throughput window in output periods
    begin
      longint offset;
      offset = (total_ps - run_first_stamp[c] + (r * SAMPLE_PERIOD_PS32 / 64)) / (r * SAMPLE_PERIOD_PS32 / 32);
      for (int j = 0; j < PACKET_SAMPLES; j++) begin
        if (offset + j >= window_start && offset + j < window_start + window_length) window_samples[c] += 1;
      end
    end

    if (data_record) begin
      foreach (words[k]) recorded_words[c].push_back(words[k]);
      recorded_first[c].push_back((data_check[c] == CHECK_MODEL && run_data_ok[c]) ? run_next_n[c] : -1);
    end

    run_next_n[c] += PACKET_SAMPLES * r;
    run_next_stamp[c] = total_ps + r * SAMPLE_PERIOD_PS32;
    run_packets[c] += 1;
  endfunction

  function automatic void check_context_packet(input logic [31:0] words [$]);
    int c;
    longint total_ps;
    longint claim_ps;
    bit exact;
    logic [3:0] events;
    longint hertz;
    longint delay_fs;
    bit delay_known;
    int gap;
    bit pair_held;
    check("context_packet_length", words.size() == CONTEXT_WORDS, $sformatf("%0d words", words.size()));
    if (words.size() != CONTEXT_WORDS) return;
    check("context_header", words[0][27:20] == 8'b0000_0110 && words[0][15:0] == CONTEXT_WORDS,
          $sformatf("header %08x", words[0]));
    c = stream_channel(words[1], 1);
    check("context_stream_id", c >= 0, $sformatf("stream ID %08x", words[1]));
    if (c < 0) return;
    context_packets_total[c] += 1;
    check("context_cif0", words[5] == CONTEXT_CIF0, $sformatf("CIF0 %08x", words[5]));
    check("context_indicator_bits", words[10][31:4] == 0 && !(words[10][1] && !words[10][0]),
          $sformatf("indicators %08x", words[10]));
    void'(decode_time(words[2], words[3], words[4], "context", total_ps, claim_ps, exact));
    if (pkt_reset_ps > 0)
      check("R1 pkt_reset_sends_nothing_stale", claim_ps >= pkt_reset_ps - 1_000_000,
            $sformatf("channel %0d context packet stamped %0d ns before rst_pkt_n", c, (pkt_reset_ps - claim_ps) / 1000));
    gap = check_count(2 * c + 1, int'(words[0][19:16]), -1, "context");
    events = words[10][3:0];
    if (events[0]) begin
      restart_contexts[c] += 1;
      if (events[1]) slip_contexts[c] += 1;
      restart_pending[c] = 1'b1;
      restart_stamp[c] = total_ps;
      restart_slip[c] = events[1];
      context_last_periodic[c] = -1;
    end
    // A held packet of a planned run waits for a restart context of its own run
    pair_held = events[0] && held_words[c].size() > 0;
    if (pair_held) begin
      longint first_ps;
      int earlier;
      int index;
      first_ps = longint'(held_words[c][2]) * PS_PER_SECOND + longint'({held_words[c][3], held_words[c][4]});
      earlier = packets_before_in_run(c, first_ps, held_words[c][0]);
      pair_held = earlier >= 0 || planned_run(c, stamp_claim(first_ps), index) < 0;
      if (pair_held) begin
        late_restart_contexts += 1;
        note($sformatf("channel %0d restart context came after %0d data packets of its run", c,
                       held_words[c].size() / DATA_WORDS));
        check("restart_context_paired_by_stamp", earlier >= 0,
              $sformatf("channel %0d restart context at %0d ps came after %0d data packets, the first stamped %0d ps", c,
                        total_ps, held_words[c].size() / DATA_WORDS, first_ps));
      end
    end
    if ((events[2] || events[3]) && exact && cycle_base_known) begin
      longint phase;
      phase = (nearest_edge(claim_ps) - cycle_base) & 1023;
      check("shift_context_at_load", phase <= 2 || phase >= 1022,
            $sformatf("channel %0d drop or repeat context at cycle number %0d", c, phase));
    end
    if (events[2]) drop_contexts[c] += 1;
    if (events[3]) repeat_contexts[c] += 1;
    if (context_record) begin
      recorded_edge[c].push_back(nearest_edge(claim_ps));
      recorded_hertz[c].push_back({words[6], words[7]});
      recorded_delay[c].push_back({words[8], words[9]});
    end else if (expected_context(c, hertz, delay_fs, delay_known)) begin
      check("context_frequency", {words[6], words[7]} == hertz,
            $sformatf("channel %0d %08x%08x, expected %016x", c, words[6], words[7], hertz));
      if (delay_known)
        check("context_delay", {words[8], words[9]} == delay_fs,
              $sformatf("channel %0d %08x%08x, expected %016x", c, words[8], words[9], delay_fs));
    end
    if (events == 0) begin
      context_periodic[c] += 1;
      // Periodic spacing within one uninterrupted run
      if (context_settle[c] > 0) context_settle[c] -= 1;
      else if (context_last_periodic[c] >= 0 && shadow_context_interval > 0 && !drops_allowed
               && stop_kind[c] == STOP_NONE && stop_ps[c] < context_last_claim[c])
        check("context_interval", total_ps - context_last_periodic[c] == shadow_context_interval * EVALUATION_PS,
              $sformatf("channel %0d periodic context %0d ps after the one before", c,
                        total_ps - context_last_periodic[c]));
      if (context_last_periodic[c] >= 0 && shadow_context_interval > 0 && drops_allowed) begin
        longint periods;
        periods = (total_ps - context_last_periodic[c]) / (shadow_context_interval * EVALUATION_PS);
        check("context_count_counts_drops",
              (total_ps - context_last_periodic[c]) % (shadow_context_interval * EVALUATION_PS) == 0
              && gap == ((periods - 1) & 15),
              $sformatf("channel %0d context count gap %0d over %0d intervals", c, gap, periods));
      end
      context_last_periodic[c] = total_ps;
      context_last_claim[c] = claim_ps;
    end
    if (pair_held) replay_held(c);
  endfunction

  function automatic void check_packet(input logic [31:0] words [$]);
    case (words[0][31:28])
      4'h1: check_data_packet(words);
      4'h4: check_context_packet(words);
      default: check("packet_type", 1'b0, $sformatf("header %08x", words[0]));
    endcase
  endfunction

  // m_axis and monitor bus checks
  // Outputs are sampled and inputs driven at the falling edge of clk_pkt, away from the design's edges.
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_t;
  ready_t      ready_mode = READY_HIGH;
  int          ready_percent = 70;
  bit          monitor_on = 1'b0;
  logic [31:0] packet_words [$];
  bit          axis_stalled = 1'b0;
  logic [32:0] axis_stalled_word = '0;
  logic [143:0] mon_history [3];
  int          pkt_reset_cycles = 0;
  int          pkt_run_cycles = 0;
  int          packets_cut = 0;

  always @(negedge clk_pkt) begin
    case (ready_mode)
      READY_HIGH: m_axis_tready = 1'b1;
      READY_LOW: m_axis_tready = 1'b0;
      default: m_axis_tready = (random_range(0, 99) < ready_percent);
    endcase
    #(0.001);
    if (monitor_on) begin
      if (!rst_pkt_n) begin
        pkt_run_cycles = 0;
        pkt_reset_cycles += 1;
        if (pkt_reset_cycles >= 2) begin
          check("m_axis_tvalid_low_in_reset", !m_axis_tvalid, "tvalid high");
          check("s_axis_tready_low_in_reset", !s_axis_tready, "tready high");
          check("mon_out_cleared_in_reset", mon_out == '0, "mon_out not 0");
        end
        if (packet_words.size() > 0) packets_cut += 1;
        packet_words.delete();
        axis_stalled = 1'b0;
      end else begin
        pkt_reset_cycles = 0;
        pkt_run_cycles += 1;
        if (pkt_run_cycles <= 4)
          check("s_axis_tready_low_after_reset", !s_axis_tready, $sformatf("tready high %0d cycles after", pkt_run_cycles));
        if (pkt_run_cycles > 12)
          check("mon_out_two_cycles", mon_out == mon_history[1], "mon_out differs from mon_in two cycles before");
        if (axis_stalled)
          check("m_axis_holds_word", m_axis_tvalid && {m_axis_tlast, m_axis_tdata} == axis_stalled_word,
                "word changed or withdrawn before it moved");
        if (m_axis_tvalid && m_axis_tready) begin
          packet_words.push_back(m_axis_tdata);
          if (m_axis_tlast) begin
            check_packet(packet_words);
            packet_words.delete();
          end else if (packet_words.size() > DATA_WORDS) begin
            check("packet_ends_with_tlast", 1'b0, $sformatf("%0d words without tlast", packet_words.size()));
            packet_words.delete();
          end
        end
        axis_stalled = m_axis_tvalid && !m_axis_tready;
        axis_stalled_word = {m_axis_tlast, m_axis_tdata};
      end
    end
    mon_history[2] = mon_history[1];
    mon_history[1] = mon_history[0];
    mon_in = {random_word(), random_word(), random_word(), random_word(), 16'(random_word())};
    mon_history[0] = mon_in;
  end

  // Resets, PPS and clock events
  task automatic release_ref();
    @(negedge clk_ref);
    rst_ref_n = 1'b1;
  endtask

  task automatic release_pkt();
    @(posedge clk_pkt);
    #(0.001);
    rst_pkt_n = 1'b1;
  endtask

  task automatic release_adc();
    @(negedge clk_adc);
    rst_adc_n = 1'b1;
    cycle_base = adc_edges + 2;
    cycle_base_known = 1'b1;
  endtask

  task automatic assert_adc(input int cycles);
    @(negedge clk_adc);
    rst_adc_n = 1'b0;
    repeat (cycles) @(posedge clk_adc);
    @(negedge clk_adc);
    rst_adc_n = 1'b1;
    cycle_base = adc_edges + 2;
    cycle_base_known = 1'b1;
  endtask

  task automatic assert_pkt(input int cycles);
    @(posedge clk_pkt);
    #(0.001);
    assert_pkt_now(cycles);
  endtask

  task automatic assert_pkt_now(input int cycles);
    longint adc_start;
    rst_pkt_n = 1'b0;
    pkt_reset_ps = now_ps();
    control_abort = 1'b1;
    checker_pkt_reset();
    adc_start = adc_edges;
    repeat (cycles) @(posedge clk_pkt);
    while (adc_edges < adc_start + 8) @(posedge clk_pkt);
    #(0.001);
    rst_pkt_n = 1'b1;
  endtask

  task automatic pulse_pps(input longint seconds);
    @(negedge clk_ref);
    ref_pps = 1'b1;
    @(posedge clk_ref);
    epoch_zero_ps[seconds] = now_ps();
    epoch_exact[seconds] = 1'b1;
    current_seconds = seconds;
    last_pps_ps = now_ps();
    repeat (2) @(negedge clk_ref);
    ref_pps = 1'b0;
  endtask

  task automatic set_time(input longint seconds);
    write(ADDRESS_PPS_SECONDS, 32'(seconds));
    flush_writes();
    #(1300.0);
    pulse_pps(seconds);
  endtask

  task automatic stop_adc_clock(input real duration_ns);
    @(negedge clk_adc);
    adc_stopped = 1'b1;
    #(duration_ns);
    adc_stopped = 1'b0;
  endtask

  task automatic wait_adc(input int cycles);
    repeat (cycles) @(posedge clk_adc);
  endtask

  // Wait for the expected runs and packets
  task automatic wait_runs(input int mask, input int packets = 1);
    longint start;
    start = now_ps();
    forever begin
      bit ready;
      ready = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (mask[c] && (run_count[c] < runs_expected[c] || run_packets[c] < packets)) ready = 1'b0;
      end
      if (ready) break;
      if (now_ps() - start > 400_000_000) begin
        check("channels_restart", 1'b0, $sformatf("channels %0d not running 400 us later", mask));
        break;
      end
      @(negedge clk_pkt);
    end
  endtask

  task automatic wait_packets(input int more);
    int target [CHANNELS];
    for (int c = 0; c < CHANNELS; c++) target[c] = run_packets[c] + more;
    for (int c = 0; c < CHANNELS; c++) begin
      longint start;
      start = now_ps();
      while (run_packets[c] < target[c] && now_ps() - start < 400_000_000) @(negedge clk_pkt);
      check("channels_keep_running", run_packets[c] >= target[c], $sformatf("channel %0d stopped sending", c));
    end
  endtask

  function automatic void note_stop(input int mask, input stop_t kind, input longint edge_index);
    for (int c = 0; c < CHANNELS; c++) begin
      if (mask[c]) begin
        stop_kind[c] = kind;
        stop_edge[c] = edge_index;
        stop_ps[c] = now_ps();
        runs_expected[c] += 1;
        if (kind == STOP_SLIP) expect_slip[c] = 1'b1;
      end
    end
  endfunction

  // Reload of R or N while running
  function automatic longint next_load_cycle(input longint edge_index);
    return cycle_base + 1024 * ((edge_index - cycle_base) / 1024 + 1);
  endfunction

  // Fate of channel c's open packet for a reload at one edge and a restart at another
  // The samples after the reload come at the new R, so the packet counts as finished only when its
  // last sample comes before the restart at both the old and the new R, and as discarded only when it
  // comes after at both. A reload within 64 cycles of a packet's first sample decides nothing. Room
  // says that a packet wrongly opened after a finished one would be finished too, and so be seen.
  function automatic int open_packet_fate(input int c, input longint reload, input longint restart,
                                          input int new_decim_log2, output longint first, output longint last,
                                          output int due, output bit room);
    longint old_r;
    longint new_r;
    longint index;
    longint taken;
    longint last_old;
    longint last_new;
    longint margin;
    old_r = longint'(1) << run_decim_log2[c];
    new_r = longint'(1) << new_decim_log2;
    index = (reload - run_first_n[c]) / (PACKET_SAMPLES * old_r);
    first = run_first_n[c] + index * PACKET_SAMPLES * old_r;
    taken = (reload - first) / old_r + 1;
    last_old = first + (PACKET_SAMPLES - 1) * old_r;
    last_new = (taken >= PACKET_SAMPLES) ? last_old : reload + (PACKET_SAMPLES - taken) * new_r;
    margin = 2 * ((old_r > new_r) ? old_r : new_r) + 160;
    due = int'(index);
    last = (last_old > last_new) ? last_old : last_new;
    room = (last + PACKET_SAMPLES * new_r + margin <= restart);
    if (reload - first < 64 || first + PACKET_SAMPLES * old_r - reload < 64) return -1;
    if (last + margin <= restart) begin
      due += 1;
      return 1;
    end
    last = (last_old < last_new) ? last_old : last_new;
    if (last > restart + 16) return 0;
    return -1;
  endfunction

  // Write one setting while every channel runs
  // The write lands after the given number of samples of an open packet of channel 0, on the first
  // packet where the open packets of all channels get the wanted fate, with room after a finished one.
  // The fate must hold 16 cycles either side, because the control packet's arrival moves a little.
  task automatic reload_running(input string name, input logic [15:0] address, input logic [31:0] value,
                                input int samples_in, input int fate);
    longint old_r;
    longint first;
    longint target;
    longint reload;
    longint restart;
    int old_decim_log2;
    int old_taps;
    int new_decim_log2;
    int new_taps;
    string change;
    wait_runs(3, 1);
    old_decim_log2 = effective_decim_log2();
    old_taps = effective_taps();
    write(address, value);
    new_decim_log2 = effective_decim_log2();
    new_taps = effective_taps();
    if (new_decim_log2 != old_decim_log2)
      change = $sformatf("R went from %0d to %0d", 1 << old_decim_log2, 1 << new_decim_log2);
    else
      change = $sformatf("FIR_TAPS went from %0d to %0d", old_taps, new_taps);

    // Write moment
    old_r = longint'(1) << run_decim_log2[0];
    first = run_first_n[0]
            + PACKET_SAMPLES * old_r * ((adc_edges + 200 - run_first_n[0]) / (PACKET_SAMPLES * old_r) + 1);
    target = -1;
    for (int attempt = 0; attempt < 8 && target < 0; attempt++) begin
      longint candidate;
      bit wanted;
      candidate = first + attempt * PACKET_SAMPLES * old_r + samples_in * old_r;
      wanted = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        for (longint shift = -16; shift <= 16; shift += 16) begin
          longint open_first;
          longint open_last;
          int due;
          bit room;
          if (open_packet_fate(c, candidate + shift, next_load_cycle(candidate + shift), new_decim_log2, open_first,
                               open_last, due, room) != fate || (fate == 1 && !room))
            wanted = 1'b0;
        end
      end
      if (wanted) target = candidate;
    end
    if (target < 0) target = first + samples_in * old_r;

    // A control packet of one write takes about eight clk_adc cycles to arrive
    while (adc_edges < target - 8) @(posedge clk_adc);
    flush_writes();
    reload = control_last_edge;
    restart = next_load_cycle(reload);
    change = $sformatf("%0s at edge %0d", change, reload);
    note($sformatf("%0s, restart due at edge %0d", change, restart));
    note_stop(3, STOP_RELOAD, reload);
    for (int c = 0; c < CHANNELS; c++) begin
      bit room;
      reload_name[c] = name;
      reload_change[c] = change;
      reload_restart_edge[c] = restart;
      reload_open_fate[c] = open_packet_fate(c, reload, restart, new_decim_log2, reload_open_first[c],
                                             reload_open_last[c], reload_packets_due[c], room);
      reload_contexts_before[c] = restart_contexts[c];
      reload_restarted[c] = 1'b0;
      expect_first_n[c] = restart + (new_taps + 7) * (1 << new_decim_log2) - 1;
      check({name, "_reload_placed"}, reload_open_fate[c] == fate && (fate != 1 || room),
            $sformatf("channel %0d: the packet open at the reload has fate %0d (room %0d), %0d was wanted", c,
                      reload_open_fate[c], room, fate));
    end
  endtask

  // New run after a reload, at the load cycle that follows it and with the new settings
  // The wait allows one load cycle more, so that a late restart is told from a missing one.
  task automatic wait_reload_restart();
    longint deadline;
    deadline = reload_restart_edge[0] + (effective_taps() + 7 + PACKET_SAMPLES) * (1 << effective_decim_log2())
               + 2048;
    while (adc_edges < deadline) begin
      bit done;
      done = 1'b1;
      for (int c = 0; c < CHANNELS; c++)
        if (run_count[c] < runs_expected[c] || run_packets[c] < 1) done = 1'b0;
      if (done) break;
      @(negedge clk_pkt);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      string name;
      name = {reload_name[c], "_reload_restarts_channels"};
      if (!reload_restarted[c]) begin
        check(name, 1'b0,
              $sformatf("channel %0d did not restart after %0s: %0s by edge %0d, the restart was due at edge %0d",
                        c, reload_change[c],
                        (restart_contexts[c] > reload_contexts_before[c]) ? "a restart context but no new run"
                                                                           : "no restart context and no new run",
                        deadline, reload_restart_edge[c]));
      end else begin
        check(name, reload_found_edge[c] == reload_restart_edge[c],
              $sformatf("channel %0d restarted at edge %0d after %0s, the next load cycle is at edge %0d", c,
                        reload_found_edge[c], reload_change[c], reload_restart_edge[c]));
        check(name, reload_outputs_ok[c],
              $sformatf("channel %0d first packet after %0s differs from the model with R = %0d and %0d taps", c,
                        reload_change[c], 1 << effective_decim_log2(), effective_taps()));
      end
    end
  endtask

  // FIR_TAPS changed while channel 0 stops and channel 1 runs
  // The stop lands early in a packet that ends after the next load cycle, so channel 0 is still
  // stopping when channel 1 restarts there. Channel 0's packet is finished, its samples after the
  // reload at the new tap count, and it sends nothing more until it is started again.
  task automatic reload_while_stopping(input int taps);
    longint r;
    longint first;
    longint reload;
    longint restart;
    longint deadline;
    int contexts_before;
    bit room;
    string change;
    wait_runs(3, 1);
    r = longint'(1) << run_decim_log2[0];
    first = run_first_n[0] + PACKET_SAMPLES * r * ((adc_edges + 64 - run_first_n[0]) / (PACKET_SAMPLES * r) + 1);
    while (next_load_cycle(first) - first < 200 || next_load_cycle(first) - first > 440) first += PACKET_SAMPLES * r;
    while (adc_edges < first + 2 * r + effective_taps() + 100) @(posedge clk_adc);
    write(ADDRESS_RUN, 2);
    flush_writes();
    note_stop(1, STOP_GATE, control_last_edge);
    contexts_before = restart_contexts[0];
    change = $sformatf("FIR_TAPS went from %0d to %0d", effective_taps(), taps);
    write(ADDRESS_FIR_TAPS, taps);
    flush_writes();
    reload = control_last_edge;
    restart = next_load_cycle(reload);
    change = $sformatf("%0s at edge %0d", change, reload);
    note($sformatf("%0s with channel 0 stopping since edge %0d, restart due at edge %0d", change, stop_edge[0],
                   restart));
    unmodelled_from[0] = reload;
    note_stop(2, STOP_RELOAD, reload);
    reload_name[1] = "fir_taps";
    reload_change[1] = change;
    reload_restart_edge[1] = restart;
    reload_open_fate[1] = open_packet_fate(1, reload, restart, effective_decim_log2(), reload_open_first[1],
                                           reload_open_last[1], reload_packets_due[1], room);
    reload_contexts_before[1] = restart_contexts[1];
    reload_restarted[1] = 1'b0;
    expect_first_n[1] = restart + (effective_taps() + 7) * r - 1;

    deadline = restart + (effective_taps() + 7 + PACKET_SAMPLES) * r + 2048;
    while (adc_edges < deadline && !(reload_restarted[1] && run_packets[1] >= 1)) @(negedge clk_pkt);
    check("fir_taps_reload_restarts_channels", reload_restarted[1] && reload_found_edge[1] == restart,
          $sformatf("channel 1 restarted %0d at edge %0d after %0s, due at edge %0d", reload_restarted[1],
                    reload_found_edge[1], change, restart));
    check("stopping_channel_not_restarted_by_reload",
          restart_contexts[0] == contexts_before && run_count[0] < runs_expected[0],
          $sformatf("channel 0 sent %0d restart contexts after %0s while it was stopping",
                    restart_contexts[0] - contexts_before, change));
    check("stopping_channel_not_restarted_by_reload", run_next_n[0] >= first + PACKET_SAMPLES * r,
          $sformatf("channel 0 did not finish its packet from edge %0d, open when it was stopped", first));
    start_channels(1);
    wait_runs(3, 2);
  endtask

  // Configuration for the bench's own stimulus
  int formula_coefficients [8] = '{12000, 14000, 6768, -2100, 1500, 700, -300, 200};

  function automatic void formula_tables(input real amplitude);
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < 256; k++) write(ADDRESS_TABLE + 256 * c + k, table_word(k, amplitude));
  endfunction

  // Coefficient bank and segment 0
  function automatic void formula_bank(input int bank, input int offset, input longint delay);
    for (int k = 0; k < 128; k++) begin
      int value;
      value = (k < 8) ? formula_coefficients[k] + offset : int'(hash64(k + 1000 * offset) % 4000) - 2000;
      write(ADDRESS_COEFFICIENT + 128 * bank + k, 32'(value));
    end
    write(ADDRESS_SEGMENT + 128 * bank, delay[31:0]);
    write(ADDRESS_SEGMENT + 128 * bank + 1, delay[63:32]);
    for (int w = 2; w < 8; w++) write(ADDRESS_SEGMENT + 128 * bank + w, 32'h0);
  endfunction

  function automatic void formula_registers(input int decim_log2, input int taps);
    write(ADDRESS_DECIM_LOG2, decim_log2);
    write(ADDRESS_FIR_TAPS, taps);
    write(ADDRESS_SEGMENT_LENGTH, 16);
    write(ADDRESS_SEGMENT_COUNT, 1);
    write(ADDRESS_STREAM_ID_BASE, 32'h0c0d_0010);
    write(ADDRESS_CONTEXT_INTERVAL, 3);
    write(ADDRESS_LOOP_CONTROL, 0);
    write(ADDRESS_EPOCH, 70);
    write(ADDRESS_FREQ_LOW, 32'h89ab_cdef);
    write(ADDRESS_FREQ_HIGH, 32'h0000_0123);
    write(ADDRESS_CARRIER, 0);
    write(ADDRESS_FREQ_LOW + 16, 32'h7654_3210);
    write(ADDRESS_FREQ_HIGH + 16, 32'h0000_fedc);
    write(ADDRESS_CARRIER + 16, 0);
    stream_base_old = stream_base_new;
    stream_base_new = 32'h0c0d_0010;
  endfunction

  task automatic formula_config(input int decim_log2, input int taps, input longint delay);
    formula_tables(32767.0);
    formula_bank(1, 0, delay);
    formula_registers(decim_log2, taps);
    write(ADDRESS_BANK_SELECT, 3);
    stream_base_old = stream_base_new;
  endtask

  // Domains up with clk_adc running
  task automatic domains_up();
    release_ref();
    repeat (3) @(negedge clk_ref);
    release_pkt();
    monitor_on = 1'b1;
    release_adc();
    cycle_base_known = 1'b0;
  endtask

  // Reference time and cycle numbering
  task automatic time_and_numbering();
    set_time(77);
    #(1000.0);
    assert_adc(12);
  endtask

  // Bring-up with the bench's own stimulus
  task automatic bring_up_formula(input int decim_log2, input int taps, input longint delay, input int run);
    adc_source = SOURCE_RAMP;
    domains_up();
    formula_config(decim_log2, taps, delay);
    flush_writes();
    time_and_numbering();
    wait_adc(1100);
    start_predicted(run, 2048);
    wait_runs(run);
  endtask

  // Channel start at a predicted load cycle
  task automatic start_predicted(input int run, input int load_cycle);
    write(ADDRESS_RUN, run);
    flush_writes();
    for (int c = 0; c < CHANNELS; c++) begin
      if (run[c]) begin
        runs_expected[c] += 1;
        expect_first_n[c] = cycle_base + load_cycle + (effective_taps() + 7) * (1 << effective_decim_log2()) - 1;
      end
    end
  endtask

  // Vector files of the reference model
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Lines of a vector file that hold a value
  function automatic int data_lines(input string path);
    int handle;
    int lines;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    lines = 0;
    while ($fgets(text, handle) > 0) begin
      if (text.len() > 0 && text.substr(0, 1) != "//" && text[0] != "\n" && text[0] != " ") lines += 1;
    end
    $fclose(handle);
    return lines;
  endfunction

  logic [47:0] config_lines [0:4095];
  int          config_count = 0;

  task automatic load_case(input string name);
    int channel_mask;
    string folder;
    logic [31:0] expected_words [0:4095];
    folder = {"tests/cases/", name, "/"};
    check("case_files_present", file_exists({folder, "config.hex"}) && file_exists({folder, "adc.hex"}),
          {folder, " incomplete"});
    for (int k = 0; k < 4096; k++) config_lines[k] = 48'h0;
    $readmemh({folder, "config.hex"}, config_lines);
    config_count = -1;
    for (int k = 0; k < 4096; k++) begin
      if (config_lines[k] == 48'hffff_ffff_ffff) begin
        config_count = k;
        break;
      end
    end
    check("config_file_ends", config_count > 0, "no end line in config.hex");
    check("config_file_starts_channels", config_count > 0 && config_lines[config_count - 1][47:32] == ADDRESS_RUN,
          "the last line of config.hex is not the RUN write");
    channel_mask = (config_count > 0) ? int'(config_lines[config_count - 1][1:0]) : 0;
    for (int k = 0; k < 1024; k++) adc_memory[k] = 64'h0;
    $readmemh({folder, "adc.hex"}, adc_memory);
    for (int c = 0; c < CHANNELS; c++) begin
      string path;
      path = $sformatf("%sexpected_ch%0d.hex", folder, c);
      expected_count[c] = 0;
      if (!channel_mask[c]) continue;
      check("expected_file_present", file_exists(path), path);
      for (int k = 0; k < 4096; k++) expected_words[k] = '0;
      $readmemh(path, expected_words);
      expected_count[c] = data_lines(path);
      for (int k = 0; k < 4096; k++) expected_file[c][k] = {1'b0, expected_words[k]};
      check("expected_file_lines", expected_count[c] > 0, path);
    end
  endtask

  // Reference model case
  // The RUN line is sent 2,200 cycles after the others, as the case's notes require.
  task automatic bring_up_case(input string name);
    int mask;
    load_case(name);
    adc_source = SOURCE_FILE;
    domains_up();
    for (int k = 0; k < config_count - 1; k++) write(config_lines[k][47:32], config_lines[k][31:0]);
    flush_writes();
    time_and_numbering();
    wait_adc(2200);
    stream_base_new = shadow_stream_base;
    stream_base_old = shadow_stream_base;
    mask = int'(config_lines[config_count - 1][1:0]);
    for (int c = 0; c < CHANNELS; c++) data_check[c] = mask[c] ? CHECK_FILE : CHECK_NONE;
    shadow_write(config_lines[config_count - 1][47:32], config_lines[config_count - 1][31:0]);
    start_predicted(mask, 3072);
  endtask

  task automatic wait_files(input int mask);
    longint start;
    start = now_ps();
    forever begin
      bit done;
      done = 1'b1;
      for (int c = 0; c < CHANNELS; c++)
        if (mask[c] && file_index[c] < expected_count[c]) done = 1'b0;
      if (done) break;
      if (now_ps() - start > 900_000_000) begin
        check("expected_outputs_delivered", 1'b0, "outputs missing 900 us later");
        break;
      end
      @(negedge clk_pkt);
    end
  endtask

  // Runs
  task automatic test_workload();
    longint window_begin;
    real ratio;
    real worst;
    bring_up_case("workload");
    wait_runs(3);
    window_begin = now_ps();
    wait_files(3);
    worst = 2.0;
    for (int c = 0; c < CHANNELS; c++) begin
      ratio = real'(window_samples[c]) / real'(window_length);
      check("throughput_one_sample_per_r_cycles", window_samples[c] == window_length,
            $sformatf("channel %0d delivered %0d of %0d outputs in the window", c, window_samples[c], window_length));
      if (ratio < worst) worst = ratio;
      check("all_expected_outputs_compared", file_index[c] >= expected_count[c],
            $sformatf("channel %0d compared %0d of %0d", c, file_index[c], expected_count[c]));
    end
    $display("FIGURE samples_per_r_cycles %0.4f", worst);
    $display("FIGURE workload_start_ns %0d", first_data_ps / 1000);
    $display("FIGURE workload_end_ns %0d", last_data_ps / 1000);
  endtask

  // Load cycles at which a channel whose run level goes back to 1 during its stop can restart
  // The stop waits for the open packet, which ends its latency after the packet's last output instant.
  // The latency is not specified, so a range of 16 to 2R + N + 60 cycles is allowed for it.
  function automatic void stop_reversed_restarts(input int c, input longint stop, output longint earliest,
                                                 output longint latest);
    reversed_restarts(run_first_n[c], longint'(1) << run_decim_log2[c], run_taps[c], stop, earliest, latest);
  endfunction

  function automatic void reversed_restarts(input longint run_first, input longint r, input int taps,
                                            input longint stop, output longint earliest, output longint latest);
    earliest = -1;
    latest = -1;
    for (longint seen = stop + 2; seen <= stop + 5; seen++) begin
      for (longint latency = 16; latency <= 2 * r + taps + 60; latency++) begin
        longint instant;
        longint first;
        longint closed;
        longint restart;
        instant = seen - latency;
        first = run_first + PACKET_SAMPLES * r * ((instant - run_first) / (PACKET_SAMPLES * r));
        closed = (instant > first + (PACKET_SAMPLES - 1) * r) ? seen + 1
                 : first + (PACKET_SAMPLES - 1) * r + latency + 1;
        restart = next_load_cycle(closed + 1);
        if (earliest < 0 || restart < earliest) earliest = restart;
        if (restart > latest) latest = restart;
      end
    end
  endfunction

  // One line per stop and restart, read by the restart table script
  function automatic string signed_periods(input real value);
    return $sformatf("%s%0.3f", (value < 0.0) ? "-" : "+", (value < 0.0) ? -value : value);
  endfunction

  function automatic void report_restart_event(input int number, input string kind, input int mask,
                                               input longint stop, input int lost, input int duplicated);
    string channels;
    string restarts;
    string errors;
    channels = "";
    restarts = "";
    errors = "";
    for (int c = 0; c < CHANNELS; c++) begin
      if (!mask[c]) continue;
      if (channels != "") begin
        channels = {channels, ","};
        restarts = {restarts, ","};
        errors = {errors, ","};
      end
      channels = {channels, $sformatf("%0d", c)};
      restarts = {restarts, $sformatf("%0d", run_restart_edge[c])};
      errors = {errors, signed_periods(run_stamp_error[c])};
    end
    $display({$sformatf("RESTART_EVENT %0d kind=%s channels=%s stop_edge=%0d restart_edge=%s", number, kind, channels,
                        stop, restarts),
              $sformatf(" lost=%0d duplicated=%0d stamp_error_periods=%s", lost, duplicated, errors)});
  endfunction

  task automatic test_restart();
    string kinds;
    int loss_events;
    int gate_events;
    int slip_events;
    longint start_ps;
    string event_kind;
    int event_mask;
    longint event_stop;
    int lost_before;
    int duplicated_before;
    bit reversed;
    longint reversed_earliest [CHANNELS];
    longint reversed_latest [CHANNELS];
    int restarts_before [CHANNELS];
    int runs_before [CHANNELS];
    kinds = "LGLGLGLGSLGLGLGLG";
    loss_events = 0;
    gate_events = 0;
    slip_events = 0;
    bring_up_formula(4, 3, 64'h0000_0002_8000_0000, 3);
    stamps_followed = 1'b1;
    start_ps = now_ps();
    lost_before = lost_packets;
    duplicated_before = duplicate_packets;
    reversed = 1'b0;
    for (int e = 0; e < kinds.len(); e++) begin
      wait_runs(3);
      if (reversed) begin
        for (int c = 0; c < CHANNELS; c++)
          if (event_mask[c])
            check("stop_reversed_restarts_after_open_packet",
                  run_restart_edge[c] == reversed_earliest[c] || run_restart_edge[c] == reversed_latest[c],
                  $sformatf("channel %0d restarted at edge %0d, the load cycle after its open packet is at edge %0d%0s",
                            c, run_restart_edge[c], reversed_earliest[c],
                            (reversed_latest[c] != reversed_earliest[c])
                              ? $sformatf(" or %0d", reversed_latest[c]) : ""));
        reversed = 1'b0;
      end
      if (e > 0) begin
        report_restart_event(e, event_kind, event_mask, event_stop, lost_packets - lost_before,
                             duplicate_packets - duplicated_before);
        lost_before = lost_packets;
        duplicated_before = duplicate_packets;
      end
      wait_adc(random_range(0, 400));
      case (kinds[e])
        "L": begin
          note_stop(3, STOP_LOSS, adc_edges - 1);
          event_kind = "loss";
          event_mask = 3;
          event_stop = adc_edges - 1;
          cycle_base_known = 1'b0;
          stop_adc_clock(1000.0);
          loss_events += 1;
        end
        "G": begin
          int mask;
          mask = (e % 6 == 1) ? 1 : (e % 6 == 3) ? 2 : 3;
          write(ADDRESS_RUN, 3 & ~mask);
          flush_writes();
          note_stop(mask, STOP_GATE, control_last_edge);
          event_kind = "gate";
          event_mask = mask;
          event_stop = control_last_edge;
          // Run level back to 1 while the channel stops
          if (e % 4 == 3 && cycle_base_known) begin
            for (int c = 0; c < CHANNELS; c++)
              if (mask[c]) stop_reversed_restarts(c, control_last_edge, reversed_earliest[c], reversed_latest[c]);
            reversed = 1'b1;
          end
          if (e % 4 != 3) wait_adc(random_range(600, 900));
          write(ADDRESS_RUN, 3);
          flush_writes();
          gate_events += 1;
        end
        default: begin
          // Slip 150 cycles before the open packet's last sample, so that the slip is seen while the
          // packet is still open and the packet would end well before the restart
          longint r;
          longint last;
          r = longint'(1) << run_decim_log2[0];
          last = run_first_n[0] + (32 * (run_packets[0] + 1) - 1) * r;
          while (last < adc_edges + 160) last += 32 * r;
          while (adc_edges < last - 150) @(posedge clk_adc);
          @(negedge clk_adc);
          for (int c = 0; c < CHANNELS; c++) begin
            longint first;
            longint slip;
            slip = adc_edges - 1;
            first = run_first_n[c] + 32 * r * ((slip - run_first_n[c]) / (32 * r));
            note($sformatf("slip after edge %0d inside channel %0d's data packet of instants %0d to %0d, %0d of its 32 samples before the lost edges",
                           slip, c, first, first + 31 * r, (slip - first) / r + 1));
            check("slip_inside_open_packet", run_first_n[c] <= slip && first + 31 * r - slip >= 64,
                  $sformatf("channel %0d: the slip after edge %0d is %0d cycles before the end of its packet of instants %0d to %0d",
                            c, slip, first + 31 * r - slip, first, first + 31 * r));
          end
          note_stop(3, STOP_SLIP, adc_edges - 1);
          event_kind = "slip";
          event_mask = 3;
          event_stop = adc_edges - 1;
          adc_skip = 8;
          slip_events += 1;
        end
      endcase
    end
    wait_runs(3, 2);
    report_restart_event(kinds.len(), event_kind, event_mask, event_stop, lost_packets - lost_before,
                         duplicate_packets - duplicated_before);
    for (int c = 0; c < CHANNELS; c++) begin
      check("restarts_seen", run_count[c] == runs_expected[c],
            $sformatf("channel %0d started %0d runs, expected %0d", c, run_count[c], runs_expected[c]));
      check("R4 slip_restarts_channel", slip_contexts[c] == slip_events,
            $sformatf("channel %0d sent %0d slip contexts for %0d slips", c, slip_contexts[c], slip_events));
    end
    $display("FIGURE restart_events %0d", loss_events + gate_events);
    $display("FIGURE restart_loss_events %0d", loss_events);
    $display("FIGURE restart_gate_events %0d", gate_events);
    $display("FIGURE restart_slip_events %0d", slip_events);
    $display("FIGURE restart_cycles %0d", longint'(real'(now_ps() - start_ps) / SAMPLE_PERIOD_PS));
    $display("FIGURE restart_lost_packets %0d", lost_packets);
    $display("FIGURE restart_duplicate_packets %0d", duplicate_packets);
    $display("FIGURE restart_stamp_error_periods %0.3f", restart_error_max);

    // R written away and back in one control packet
    // Both writes come before the clk_adc side reloads its copy, which never holds R = 32, so nothing
    // restarts.
    note("R written to 32 and back to 16 in one control packet");
    wait_runs(3, 1);
    for (int c = 0; c < CHANNELS; c++) begin
      restarts_before[c] = restart_contexts[c];
      runs_before[c] = run_count[c];
    end
    write_ignored(ADDRESS_DECIM_LOG2, 5);
    write(ADDRESS_DECIM_LOG2, 4);
    flush_writes();
    wait_adc(2100);
    wait_packets(1);
    for (int c = 0; c < CHANNELS; c++)
      check("register_written_twice_loads_second_only",
            restart_contexts[c] == restarts_before[c] && run_count[c] == runs_before[c],
            $sformatf("channel %0d restarted %0d times after R was written to 32 and back to 16 in one packet", c,
                      restart_contexts[c] - restarts_before[c]));

    // R changed while running
    // The first reload comes early in a packet that spans the load cycle, the second late in one that
    // ends soon after it, with time for a whole packet at R = 16 before the restart.
    note("R from 16 to 32 while running, open packet discarded");
    reload_running("decimation", ADDRESS_DECIM_LOG2, 5, 6, 0);
    wait_reload_restart();
    note("R from 32 to 16 while running, open packet finished");
    reload_running("decimation", ADDRESS_DECIM_LOG2, 4, 26, 1);
    wait_reload_restart();

    reload_while_stopping(5);
  endtask

  task automatic test_decim256();
    bring_up_case("decim256");
    wait_runs(3);
    wait_files(3);
    for (int c = 0; c < CHANNELS; c++)
      check("all_expected_outputs_compared", file_index[c] >= expected_count[c],
            $sformatf("channel %0d compared %0d of %0d", c, file_index[c], expected_count[c]));
  endtask

  // Delay ramp or fall
  task automatic test_delay_ramp();
    string name;
    bit falling;
    name = (case_name == "") ? "delay_ramp" : case_name;
    falling = (name == "delay_fall");
    shifts_allowed = 1'b1;
    bring_up_case(name);
    wait_runs(shadow_run);
    wait_files(shadow_run);
    wait_adc(1100);
    check("all_expected_outputs_compared", file_index[0] >= expected_count[0],
          $sformatf("compared %0d of %0d", file_index[0], expected_count[0]));
    check("idle_channel_silent", shadow_run[1] || data_packets_total[1] == 0,
          $sformatf("channel 1 sent %0d packets with its run level 0", data_packets_total[1]));
    if (falling) begin
      check("drops_seen", drop_outputs[0] > 0 && repeat_outputs[0] == 0,
            $sformatf("%0d drops and %0d repeats in the stamps", drop_outputs[0], repeat_outputs[0]));
      check("drop_contexts", drop_contexts[0] >= drop_outputs[0] - 1 && drop_contexts[0] <= drop_outputs[0] + 1,
            $sformatf("%0d drop contexts for %0d drops", drop_contexts[0], drop_outputs[0]));
    end else begin
      check("repeats_seen", repeat_outputs[0] > 0 && drop_outputs[0] == 0,
            $sformatf("%0d repeats and %0d drops in the stamps", repeat_outputs[0], drop_outputs[0]));
      check("repeat_contexts",
            repeat_contexts[0] >= repeat_outputs[0] - 1 && repeat_contexts[0] <= repeat_outputs[0] + 1,
            $sformatf("%0d repeat contexts for %0d repeats", repeat_contexts[0], repeat_outputs[0]));
    end
    $display("FIGURE delay_shift_outputs %0d", shift_outputs[0]);
  endtask

  // Each reset alone in mid-traffic
  task automatic test_resets();
    longint release_ps;
    bring_up_formula(5, 2, 64'h0000_0003_4000_0000, 3);

    // Bank 0 for after rst_pkt_n
    formula_bank(0, 3000, 64'h0000_0001_2000_0000);
    flush_writes();
    wait_runs(3, 2);

    // rst_adc_n alone with packets queued
    // It is far longer than the loss monitor's four clk_ref cycles, and a register write follows in the
    // first clk_pkt cycle after it. The monitor sees no clk_adc activity during so long a reset, so the
    // domain leaves reset when the loss hold ends, and the cycle numbers are found again from the data.
    ready_mode = READY_LOW;
    wait_adc(1300);
    note_stop(3, STOP_LOSS, adc_edges);
    assert_adc(170);
    cycle_base_known = 1'b0;
    write(ADDRESS_STREAM_ID_BASE, 32'h0c0d_0040);
    stream_base_old = stream_base_new;
    stream_base_new = 32'h0c0d_0040;
    flush_writes();
    wait_adc(300);
    ready_mode = READY_HIGH;
    wait_runs(3, 2);

    // rst_pkt_n alone with packets queued
    ready_mode = READY_LOW;
    wait_adc(1300);
    assert_pkt(16);
    shadow_reset();
    stream_base_old = stream_base_new;
    stream_base_new = 32'h0;
    write(ADDRESS_RUN, 3);
    flush_writes();
    for (int c = 0; c < CHANNELS; c++) runs_expected[c] += 1;
    ready_mode = READY_HIGH;
    wait_runs(3, 2);

    // rst_ref_n alone
    @(negedge clk_ref);
    rst_ref_n = 1'b0;
    note_stop(3, STOP_LOSS, adc_edges);
    cycle_base_known = 1'b0;
    repeat (6) @(negedge clk_ref);
    rst_ref_n = 1'b1;
    release_ps = now_ps();
    epoch_zero_ps[0] = release_ps;
    epoch_exact[0] = 1'b0;
    current_seconds = 0;
    write(ADDRESS_PPS_SECONDS, 1234);
    flush_writes();
    wait_runs(3, 2);
    for (int c = 0; c < CHANNELS; c++)
      check("ref_reset_holds_adc_domain",
            edge_time_ps[run_first_n[c]] > release_ps + 1_500_000 + 1024 * adc_period_ps,
            $sformatf("channel %0d ran again %0d ns after rst_ref_n", c,
                      (edge_time_ps[run_first_n[c]] - release_ps) / 1000));

    // PPS to a new second, a slip
    note_stop(3, STOP_SLIP, adc_edges);
    pulse_pps(1234);
    wait_runs(3, 2);
    for (int c = 0; c < CHANNELS; c++)
      check("restarts_seen", run_count[c] == runs_expected[c],
            $sformatf("channel %0d started %0d runs, expected %0d", c, run_count[c], runs_expected[c]));
  endtask

  // Registers again after rst_pkt_n
  // RUN follows one whole evaluation period later, because a restart takes the NCO targets of an
  // evaluation that started before its load cycle.
  task automatic restore_registers(input int decim_log2, input int taps, input logic [31:0] base);
    formula_registers(decim_log2, taps);
    write(ADDRESS_STREAM_ID_BASE, base);
    stream_base_new = base;
    write(ADDRESS_PPS_SECONDS, 32'(epoch_seconds));
    flush_writes();
    wait_adc(2200);
    write(ADDRESS_RUN, 3);
    flush_writes();
  endtask

  longint epoch_seconds = 77;

  // Reference time again after rst_ref_n
  // The runs come back on a reference time known only roughly, so a PPS follows and slips them.
  task automatic ref_time_again(input longint release_ps);
    epoch_seconds += 1;
    epoch_zero_ps[0] = release_ps;
    epoch_exact[0] = 1'b0;
    current_seconds = 0;
    cycle_base_known = 1'b0;
    write(ADDRESS_PPS_SECONDS, 32'(epoch_seconds));
    flush_writes();
    wait_runs(3);
    note_stop(3, STOP_SLIP, adc_edges);
    pulse_pps(epoch_seconds);
    wait_runs(3);
  endtask

  task automatic test_reset_min();
    int decim_log2;
    int taps;
    logic [31:0] base;
    decim_log2 = random_range(4, 5);
    taps = random_range(1, 4);
    base = 32'h0c0d_0010;
    bring_up_formula(decim_log2, taps, 64'h0000_0002_8000_0000, 3);
    formula_bank(0, 0, 64'h0000_0002_8000_0000);
    flush_writes();
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    wait_runs(3, 2);

    // Minimum-length resets after random traffic
    for (int event_index = 0; event_index < 5; event_index++) begin
      int kind;
      longint release_ps;
      kind = (event_index < 4) ? event_index : random_range(0, 3);
      wait_adc(random_range(0, 1500));
      note($sformatf("minimum-length reset of kind %0d", kind));
      case (kind)
        0: begin
          note_stop(3, STOP_LOSS, adc_edges);
          assert_adc(8);
          for (int c = 0; c < CHANNELS; c++)
            expect_first_n[c] = cycle_base + 1024 + (effective_taps() + 7) * (1 << effective_decim_log2()) - 1;
          wait_runs(3);
        end
        1: begin
          assert_pkt(8);
          shadow_reset();
          stream_base_old = stream_base_new;
          for (int c = 0; c < CHANNELS; c++) runs_expected[c] += 1;
          restore_registers(decim_log2, taps, base);
          wait_runs(3);
        end
        2: begin
          @(negedge clk_ref);
          rst_ref_n = 1'b0;
          note_stop(3, STOP_LOSS, adc_edges);
          repeat (4) @(negedge clk_ref);
          rst_ref_n = 1'b1;
          ref_time_again(now_ps());
        end
        default: begin
          @(negedge clk_ref);
          rst_ref_n = 1'b0;
          rst_adc_n = 1'b0;
          fork
            assert_pkt(8);
          join_none
          note_stop(3, STOP_LOSS, adc_edges);
          repeat (4) @(negedge clk_ref);
          rst_ref_n = 1'b1;
          release_ps = now_ps();
          wait (rst_pkt_n);
          release_adc();
          cycle_base_known = 1'b0;
          shadow_reset();
          stream_base_old = stream_base_new;
          restore_registers(decim_log2, taps, base);
          ref_time_again(release_ps);
        end
      endcase
    end
    ready_mode = READY_HIGH;

    note("random resets done");

    // rst_adc_n swept over a register write
    for (int step = 0; step < 8; step++) begin
      int offset;
      offset = 2 * step + (seed & 1);
      wait_runs(3);
      wait_adc(random_range(0, 300));
      base = (base == 32'h0c0d_0010) ? 32'h0c0d_0080 : 32'h0c0d_0010;
      write(ADDRESS_STREAM_ID_BASE, base);
      stream_base_old = stream_base_new;
      stream_base_new = base;
      fork
        flush_writes();
        begin
          wait_adc(offset);
          note_stop(3, STOP_LOSS, adc_edges);
          assert_adc(8);
        end
      join
      for (int c = 0; c < CHANNELS; c++)
        expect_first_n[c] = cycle_base + 1024 + (effective_taps() + 7) * (1 << effective_decim_log2()) - 1;
    end

    note("sweep over a register write done");

    // rst_adc_n swept over a packet commit
    for (int step = 0; step < 8; step++) begin
      longint r;
      longint last;
      int offset;
      wait_runs(3, 1);
      r = longint'(1) << run_decim_log2[0];
      last = run_first_n[0] + (32 * (run_packets[0] + 1) - 1) * r;
      while (last < adc_edges + 8) last += 32 * r;
      offset = 8 * step + 4 * (seed & 1);
      while (adc_edges < last + offset) @(posedge clk_adc);
      note_stop(3, STOP_LOSS, adc_edges);
      assert_adc(8);
      for (int c = 0; c < CHANNELS; c++)
        expect_first_n[c] = cycle_base + 1024 + (effective_taps() + 7) * (1 << effective_decim_log2()) - 1;
    end

    note("sweep over a packet commit done");

    // rst_pkt_n swept over a control packet
    for (int step = 0; step < 4; step++) begin
      wait_runs(3, 1);
      write(ADDRESS_CONTEXT_INTERVAL, 2);
      write(ADDRESS_STREAM_ID_BASE, base);
      write(ADDRESS_LOOP_CONTROL, 0);
      fork
        flush_writes();
        begin
          repeat (2 * step + (seed & 1) + 1) @(posedge clk_pkt);
          assert_pkt(8);
        end
      join
      shadow_reset();
      stream_base_old = stream_base_new;
      for (int c = 0; c < CHANNELS; c++) runs_expected[c] += 1;
      restore_registers(decim_log2, taps, base);
    end
    note("sweep over a control packet done");

    // rst_ref_n swept over a PPS_SECONDS write
    for (int step = 0; step < 3; step++) begin
      longint release_ps;
      wait_runs(3, 1);
      epoch_seconds += 1;
      write(ADDRESS_PPS_SECONDS, 32'(epoch_seconds));
      fork
        flush_writes();
        begin
          repeat (step + 3 * (seed & 1)) @(negedge clk_ref);
          rst_ref_n = 1'b0;
          note_stop(3, STOP_LOSS, adc_edges);
          repeat (4) @(negedge clk_ref);
          rst_ref_n = 1'b1;
          release_ps = now_ps();
        end
      join
      // rst_ref_n drops seconds that no PPS has used, so they are written again
      write(ADDRESS_PPS_SECONDS, 32'(epoch_seconds));
      flush_writes();
      epoch_zero_ps[0] = release_ps;
      epoch_exact[0] = 1'b0;
      current_seconds = 0;
      cycle_base_known = 1'b0;
      wait_runs(3);
      note_stop(3, STOP_SLIP, adc_edges);
      pulse_pps(epoch_seconds);
      wait_runs(3);
    end
    note("sweep over a seconds write done");

    // rst_pkt_n swept over a packet commit
    for (int step = 0; step < 3; step++) begin
      longint r;
      longint last;
      wait_runs(3, 1);
      r = longint'(1) << run_decim_log2[0];
      last = run_first_n[0] + (32 * (run_packets[0] + 1) - 1) * r;
      while (last < adc_edges + 8) last += 32 * r;
      while (adc_edges < last + 20 * step + 6 * (seed & 1)) @(posedge clk_adc);
      assert_pkt(8);
      shadow_reset();
      stream_base_old = stream_base_new;
      for (int c = 0; c < CHANNELS; c++) runs_expected[c] += 1;
      restore_registers(decim_log2, taps, base);
    end
    wait_runs(3, 2);
    for (int c = 0; c < CHANNELS; c++)
      check("restarts_seen", run_count[c] == runs_expected[c],
            $sformatf("channel %0d started %0d runs, expected %0d", c, run_count[c], runs_expected[c]));
  endtask

  // Tables, banks and segments
  task automatic stop_channels(input int mask);
    write(ADDRESS_RUN, shadow_run & ~mask);
    flush_writes();
    note_stop(mask, STOP_GATE, control_last_edge);
    wait_adc(900);
  endtask

  task automatic start_channels(input int mask);
    write(ADDRESS_RUN, shadow_run | mask);
    flush_writes();
  endtask

  task automatic test_tables();
    int mark;
    bring_up_formula(4, 4, 64'h0000_0002_8000_0000, 3);
    wait_runs(3, 2);

    // Writes ignored while running
    note("writes that must be ignored while the channels run");
    for (int k = 0; k < 256; k += 17) write_ignored(ADDRESS_TABLE + k, 32'h1234_5678 ^ k);
    for (int k = 0; k < 4; k++) write_ignored(ADDRESS_COEFFICIENT + 128 + k, 32'h0000_7000);
    write_ignored(ADDRESS_SEGMENT + 128, 32'h0);
    write_ignored(ADDRESS_SEGMENT + 129, 32'h0000_0007);
    mark = failures;
    flush_writes();
    wait_runs(3, 6);
    check("writes_to_running_tables_ignored", failures == mark, "outputs changed after writes to the tables in use");

    // Bank 0 swapped in while stopped
    note("idle bank 0, swapped in while the channels are stopped");
    formula_bank(0, 2500, 64'h0000_0001_6000_0000);
    flush_writes();
    stop_channels(3);
    write(ADDRESS_BANK_SELECT, 0);
    flush_writes();
    wait_adc(2200);
    start_channels(3);
    wait_runs(3, 2);

    // Range clamps
    note("range clamps");
    stop_channels(3);
    write(ADDRESS_DECIM_LOG2, 2);
    write(ADDRESS_FIR_TAPS, 0);
    flush_writes();
    wait_adc(2200);
    start_channels(3);
    wait_runs(3, 2);

    // R2 two writes of R while clk_adc is stopped
    note("R2 two writes of R while clk_adc is stopped");
    @(negedge clk_adc);
    note_stop(3, STOP_LOSS, adc_edges - 1);
    cycle_base_known = 1'b0;
    adc_stopped = 1'b1;
    #(800.0);
    mark = failures;
    write(ADDRESS_DECIM_LOG2, 6);
    flush_writes();
    write(ADDRESS_DECIM_LOG2, 5);
    write(ADDRESS_FIR_TAPS, 40);
    flush_writes();
    #(300.0);
    adc_stopped = 1'b0;
    wait_runs(3, 2);
    check("R2 second_decimation_write_in_force", failures == mark && run_count[0] == runs_expected[0],
          "outputs or stamps differ from R = 32 with 32 taps after two writes while clk_adc was stopped");

    // R2 bank swap, loss, then loads
    note("R2 bank swap, loss, loads");
    mark = failures;
    write(ADDRESS_BANK_SELECT, 3);
    flush_writes();
    @(negedge clk_adc);
    note_stop(3, STOP_LOSS, adc_edges - 1);
    cycle_base_known = 1'b0;
    adc_stopped = 1'b1;
    #(800.0);
    for (int k = 0; k < 40; k++) write_ignored(ADDRESS_COEFFICIENT + 128 + k, 32'h0000_5a5a);
    write_ignored(ADDRESS_SEGMENT + 128, 32'h8000_0000);
    flush_writes();
    #(400.0);
    adc_stopped = 1'b0;
    wait_runs(3, 2);
    check("R2 load_after_swap_and_loss_spares_active_bank", failures == mark && run_count[0] == runs_expected[0],
          "outputs differ from bank 1 after loads during the loss");

    // Idle bank load and swap
    note("a normal load of the idle bank once the swap is reported, then swapped in");
    formula_bank(0, -1800, 64'h0000_0000_c000_0000);
    flush_writes();
    stop_channels(3);
    write(ADDRESS_BANK_SELECT, 0);
    flush_writes();
    wait_adc(2200);
    start_channels(3);
    wait_runs(3, 2);

    // Control parser corner cases
    note("control parser");
    mark = failures;
    control_send('{32'h1000_0008, 32'h0, 32'h0, 32'h0, {16'h0, ADDRESS_RUN}, 32'h0,
                   {16'h0, ADDRESS_CONTEXT_INTERVAL}, 32'd9});
    control_send('{32'h6000_0003, 32'h0, 32'h0, 32'h0, {16'h0, ADDRESS_CONTEXT_INTERVAL}, 32'd2,
                   32'h0000_00ff, 32'h1, 32'h0000_000c, 32'd7, {16'h0, ADDRESS_RUN}});
    control_send('{32'h6000_0006, 32'h0, 32'h0, 32'h0, {16'h0, ADDRESS_CONTEXT_INTERVAL}, 32'd2});
    shadow_write(ADDRESS_CONTEXT_INTERVAL, 2);
    for (int c = 0; c < CHANNELS; c++) context_settle[c] = 2;
    wait_packets(12);
    check("control_parser_ignores_what_it_must", failures == mark && context_periodic[0] > 0,
          "a write of another packet type, an unpaired address or an unlisted address took effect");

    // Segment selection
    note("segment selection");
    formula_bank(1, 700, 64'h0000_0001_0000_0000);
    write(ADDRESS_SEGMENT + 136, 32'hc000_0000);
    write(ADDRESS_SEGMENT + 137, 32'h0000_0003);
    for (int w = 2; w < 8; w++) write(ADDRESS_SEGMENT + 136 + w, 32'h0);
    flush_writes();
    stop_channels(3);
    write(ADDRESS_SEGMENT_LENGTH, 3);
    write(ADDRESS_SEGMENT_COUNT, 2);
    write(ADDRESS_BANK_SELECT, 3);
    flush_writes();
    wait_adc(2200);
    start_channels(3);
    wait_runs(3, 2);

    // Channel 1 sine table while stopped
    note("a new sine table for channel 1 while it is stopped, with channel 0 running on");
    stop_channels(2);
    wait_adc(300);

    // Channel 1 started and stopped again before its load cycle
    // It restarts there all the same and stops at once. It must send nothing, and the table writes
    // that follow must take effect.
    note("channel 1 started and stopped again before its load cycle");
    mark = data_packets_total[1] + context_packets_total[1];
    write(ADDRESS_RUN, 3);
    flush_writes();
    write(ADDRESS_RUN, 1);
    flush_writes();
    wait_adc(1024 + 16 * (effective_taps() + 7 + PACKET_SAMPLES) + 400);
    check("start_cancelled_sends_nothing", data_packets_total[1] + context_packets_total[1] == mark,
          $sformatf("channel 1 sent %0d packets after its run level went to 1 and back to 0",
                    data_packets_total[1] + context_packets_total[1] - mark));
    for (int k = 0; k < 256; k++) write(ADDRESS_TABLE + 256 + k, table_word(k, 30000.0));
    flush_writes();
    start_channels(2);
    wait_runs(3, 2);
    for (int c = 0; c < CHANNELS; c++)
      check("restarts_seen", run_count[c] == runs_expected[c],
            $sformatf("channel %0d started %0d runs, expected %0d", c, run_count[c], runs_expected[c]));

    // Tap count changed while running
    // R = 16 leaves room for a whole packet between the open packet's end and the restart. The extra
    // wait lets the last packet at R = 32, which is 1,024 cycles long, end before R changes.
    note("FIR_TAPS from 8 to 5 while running at R = 16");
    stop_channels(3);
    wait_adc(1200);
    write(ADDRESS_DECIM_LOG2, 4);
    write(ADDRESS_FIR_TAPS, 8);
    flush_writes();
    wait_adc(2200);
    start_channels(3);
    reload_running("fir_taps", ADDRESS_FIR_TAPS, 5, 24, 1);
    wait_reload_restart();
  endtask

  // Carrier loop on the beacon channel
  function automatic real mean_step(input int first, input int count);
    real sum;
    sum = 0.0;
    for (int k = first; k < first + count; k++) sum += phase_steps[k];
    return sum / count;
  endfunction

  task automatic test_carrier_loop();
    real rotation_start;
    real rotation_end;
    real restart_step;
    int settle;
    int enable_index;
    int restart_index;
    longint offset;
    longint frequency;
    adc_source = SOURCE_TONE;
    tone_step[0] = longint'(0.0100 * 4294967296.0);
    tone_step[1] = longint'(0.0130 * 4294967296.0);
    formula_coefficients = '{24576, 24576, 24576, 24576, 0, 0, 0, 0};
    domains_up();
    formula_config(4, 4, 64'h0000_0002_8000_0000);
    offset = longint'(0.2 / (6.283185307179586 * 16.0) * 281474976710656.0);
    frequency = (tone_step[0] << 16) + offset;
    write(ADDRESS_FREQ_LOW, frequency[31:0]);
    write(ADDRESS_FREQ_HIGH, {16'h0, frequency[47:32]});
    frequency = tone_step[1] << 16;
    write(ADDRESS_FREQ_LOW + 16, frequency[31:0]);
    write(ADDRESS_FREQ_HIGH + 16, {16'h0, frequency[47:32]});
    flush_writes();
    time_and_numbering();
    wait_adc(1100);
    phase_log_on = 1'b1;
    start_predicted(3, 2048);
    wait_runs(3, 3);

    // Loop enabled
    rotation_start = mean_step(8, 32);
    data_check[0] = CHECK_NONE;
    write(ADDRESS_LOOP_CONTROL, 16'h6401);
    flush_writes();
    enable_index = phase_steps.size();
    wait_runs(3, 14);
    // Settling point
    settle = -1;
    for (int k = phase_steps.size() - 16; k >= enable_index; k--) begin
      real mean;
      mean = mean_step(k, 16);
      if (mean >= -0.05 * rotation_start || mean <= 0.05 * rotation_start) break;
      settle = k - enable_index;
    end
    rotation_end = mean_step(phase_steps.size() - 32, 32);
    check("carrier_loop_rotation_before", rotation_start < -0.15 && rotation_start > -0.25,
          $sformatf("%0.4f rad an output before the loop", rotation_start));
    check("carrier_loop_settles_within_250_outputs", settle >= 0 && settle <= 250,
          $sformatf("rotation %0.4f rad an output settled after %0d outputs", rotation_end, settle));
    check("carrier_loop_residual", rotation_end < 0.01 && rotation_end > -0.01,
          $sformatf("%0.5f rad an output after the loop", rotation_end));

    // A restart of channel 0 clears the trims
    stop_channels(1);
    restart_index = phase_steps.size();
    start_channels(1);
    wait_runs(1, 1);
    restart_step = mean_step(restart_index + 1, 4);
    check("carrier_loop_restart_clears_trims", restart_step < -0.05,
          $sformatf("first rotation after the restart %0.4f rad an output", restart_step));

    // Restart with no loop error
    // A steady I with Q = 0 and a zero NCO frequency give gQ = 0 at every output, so both errors
    // are 0 and the trims must stay at 0 from the restart on. The outputs then match the model
    // exactly, with the loop still enabled.
    note("restart of channel 0 into a signal with no loop error");
    stop_channels(1);
    adc_steady[0] = 1'b1;
    write(ADDRESS_FREQ_LOW, 0);
    write(ADDRESS_FREQ_HIGH, 0);
    flush_writes();
    wait_adc(2200);
    phase_log_on = 1'b0;
    data_check[0] = CHECK_MODEL;
    start_channels(1);
    wait_runs(1, 5);
    $display("FIGURE carrier_loop_rotation_before %0.4f", rotation_start);
    $display("FIGURE carrier_loop_rotation_after %0.5f", rotation_end);
    $display("FIGURE carrier_loop_settle_outputs %0d", settle);
  endtask

  // Queue overflow and R1 loss
  task automatic test_fifo();
    int before_jump [CHANNELS];
    int mark;
    bring_up_formula(4, 2, 64'h0000_0002_8000_0000, 3);
    write(ADDRESS_CONTEXT_INTERVAL, 1);
    flush_writes();
    wait_runs(3, 2);

    // Overflow
    drops_allowed = 1'b1;
    ready_mode = READY_LOW;
    wait_adc(9000);
    for (int c = 0; c < CHANNELS; c++) before_jump[c] = run_packets[c];
    ready_mode = READY_HIGH;
    wait_adc(1500);
    wait_runs(3, run_packets[0] + 8);
    for (int c = 0; c < CHANNELS; c++) begin
      check("overflow_drops_whole_packets", skipped_packets[c] > 0,
            $sformatf("channel %0d: no packet dropped with m_axis_tready low for 9000 cycles", c));
      check("data_queue_holds_five_packets", packets_before_jump[c] - before_jump[c] >= 4
            && packets_before_jump[c] - before_jump[c] <= 6,
            $sformatf("channel %0d sent %0d queued packets before the count jump", c,
                      packets_before_jump[c] - before_jump[c]));
      $display("FIGURE fifo_dropped_packets_ch%0d %0d", c, skipped_packets[c]);
    end

    // Restart context behind its data
    // Channel 0 restarts while m_axis_tready is low, with its data queue empty and about five periodic
    // context packets of channel 1 ahead of its restart context, so its first data packets go first.
    note("channel 0 restarted under back-pressure behind queued context packets");
    stop_channels(1);
    ready_mode = READY_LOW;
    wait_adc(4 * 1024);
    start_channels(1);
    wait_adc(1024 + 800);
    ready_mode = READY_HIGH;
    wait_runs(3, 2);
    check("restart_context_paired_by_stamp", late_restart_contexts > 0,
          "no data packet of channel 0's new run came before its restart context");

    // Restart with a full data queue
    // Without periodic context packets the restart context finds room, while the first data packets of
    // the new run find channel 0's queue full.
    note("channel 0 restarted under back-pressure with its data queue full");
    write(ADDRESS_CONTEXT_INTERVAL, 0);
    flush_writes();
    ready_mode = READY_LOW;
    wait_adc(2700);
    stop_channels(1);
    start_channels(1);
    wait_adc(2500);
    ready_mode = READY_HIGH;
    wait_runs(3, 2);
    check("restart_context_keeps_dropped_packet_stamp", runs_with_dropped_start > 0,
          "channel 0's new run lost no data packet before the first that was sent");
    write(ADDRESS_CONTEXT_INTERVAL, 1);
    flush_writes();
    drops_allowed = 1'b0;

    // R1 loss with packets queued
    mark = failures;
    ready_mode = READY_LOW;
    wait_adc(1200);
    @(negedge clk_adc);
    note_stop(3, STOP_LOSS, adc_edges - 1);
    cycle_base_known = 1'b0;
    stop_adc_clock(1000.0);
    #(500.0);
    ready_mode = READY_HIGH;
    wait_runs(3, 2);
    check("R1 loss_with_packets_queued", failures == mark && packets_cut == 0,
          "packets lost, repeated, stale or malformed around a loss with packets queued");
    for (int c = 0; c < CHANNELS; c++)
      check("restarts_seen", run_count[c] == runs_expected[c],
            $sformatf("channel %0d started %0d runs, expected %0d", c, run_count[c], runs_expected[c]));

    context_queue_held_full();
    for (int c = 0; c < CHANNELS; c++)
      check("restarts_seen", run_count[c] == runs_expected[c],
            $sformatf("channel %0d started %0d runs, expected %0d", c, run_count[c], runs_expected[c]));
  endtask

  // Restart of both channels at a load cycle known in advance
  function automatic void plan_restart(input longint stop, input longint restart);
    longint span;
    span = (longint'(effective_taps() + 7) << effective_decim_log2()) - 1;
    for (int c = 0; c < CHANNELS; c++) begin
      planned_first[c].push_back(restart + span);
      planned_stop[c].push_back(stop);
      runs_expected[c] += 1;
    end
  endfunction

  // Both channels started again while they stop, and the load cycle where they restart
  task automatic restart_reversed(input longint run_first, input string name, output longint restart);
    longint stop;
    longint latest;
    write(ADDRESS_RUN, 0);
    flush_writes();
    stop = control_last_edge;
    reversed_restarts(run_first, longint'(1) << effective_decim_log2(), effective_taps(), stop, restart, latest);
    check("full_queue_restart_placed", restart == latest,
          $sformatf("%0s restart from a stop at edge %0d may fall at edge %0d or %0d", name, stop, restart, latest));
    plan_restart(stop, restart);
    write(ADDRESS_RUN, 3);
    flush_writes();
    note($sformatf("%0s restart of both channels, stopped at edge %0d and due at edge %0d", name, stop, restart));
  endtask

  // Context queue held full through two restarts
  // At R = 64 a data packet spans two evaluation periods, so the data queues keep room while
  // m_axis_tready is low over 12 loads, and the periodic context packets of both channels fill the
  // context queue within six. The first restart of each channel then needs the space kept for its
  // restart context, and the second finds none, so that run's data packets must be dropped, and
  // counted, until a restart context with the stamp of its next data packet enters after the release.
  task automatic context_queue_held_full();
    longint r;
    longint span;
    longint last;
    longint base;
    longint held_from;
    longint deadline;
    longint restart [2];
    int loads;
    int restarts_before [CHANNELS];
    int context_drops_before [CHANNELS];

    note("context queue held full through two restarts at R = 64");
    stop_channels(3);
    write(ADDRESS_DECIM_LOG2, 6);
    flush_writes();
    wait_adc(2200);
    start_channels(3);
    wait_runs(3, 1);
    r = longint'(1) << effective_decim_log2();
    span = (effective_taps() + 7) * r - 1;
    for (int c = 0; c < CHANNELS; c++) begin
      restarts_before[c] = restart_contexts[c];
      context_drops_before[c] = dropped_packets[2 * c + 1];
    end

    // Hold from just after a packet has gone, so that three more of the old run are queued
    last = run_first_n[0] + 31 * r;
    while (last < adc_edges + 100) last += PACKET_SAMPLES * r;
    base = next_load_cycle(last) - 1024;
    while (adc_edges < last + 300) @(posedge clk_adc);
    drops_allowed = 1'b1;
    ready_mode = READY_LOW;
    held_from = adc_edges;

    // First restart at load 7, with the queue full of periodic context packets
    while (adc_edges < base + 5200) @(posedge clk_adc);
    restart_reversed(run_first_n[0], "first", restart[0]);

    // Second restart once the first restart contexts are written
    while (adc_edges < restart[0] + span + 400) @(posedge clk_adc);
    restart_reversed(restart[0] + span, "second", restart[1]);
    check("full_queue_restart_placed", restart[0] - base == 7 * 1024 && restart[1] - base == 10 * 1024,
          $sformatf("restarts at edges %0d and %0d, the hold began after the load at edge %0d", restart[0], restart[1],
                    base));

    // Release after the twelfth load
    while (adc_edges < base + 12 * 1024 + 60) @(posedge clk_adc);
    ready_mode = READY_HIGH;
    loads = int'((adc_edges - cycle_base) / 1024 - (held_from - cycle_base) / 1024);
    note($sformatf("m_axis_tready low from edge %0d to %0d, over %0d loads", held_from, adc_edges, loads));

    // Both runs announced
    deadline = restart[1] + span + 3 * PACKET_SAMPLES * r + 600;
    while (adc_edges < deadline && (run_count[0] < runs_expected[0] || run_count[1] < runs_expected[1]))
      @(negedge clk_pkt);
    for (int c = 0; c < CHANNELS; c++) begin
      string first;
      first = "";
      if (held_words[c].size() > 0) begin
        longint total_ps;
        int index;
        int plan;
        total_ps = longint'(held_words[c][2]) * PS_PER_SECOND + longint'({held_words[c][3], held_words[c][4]});
        plan = planned_run(c, stamp_claim(total_ps), index);
        first = $sformatf(", the first stamped %0d ps is packet %0d of the run restarted at edge %0d", total_ps,
                          index, (plan < 0) ? -1 : planned_first[c][plan] - span);
      end
      check("full_queue_announces_every_run", held_words[c].size() == 0 && planned_first[c].size() == 0,
            $sformatf("channel %0d: %0d data packets of new runs came with no restart context of their run%0s, and %0d restart contexts came for its 2 restarts",
                      c, held_words[c].size() / DATA_WORDS, first, restart_contexts[c] - restarts_before[c]));
      check("full_queue_fills", dropped_packets[2 * c + 1] > context_drops_before[c],
            $sformatf("channel %0d: no context packet dropped with m_axis_tready low over %0d loads", c, loads));
      note($sformatf("channel %0d: %0d context packets dropped while the queue was held", c,
                     dropped_packets[2 * c + 1] - context_drops_before[c]));
      if (held_words[c].size() > 0) adopt_held(c);
      planned_first[c].delete();
      planned_stop[c].delete();
    end
    wait_runs(3, 2);
  endtask

  // Far past the epoch
  // Sixty thousand seconds after the epoch the evaluation index saturates at 2^32 - 1, so every
  // evaluation gives the same targets and the NCO rates of both channels are modelled exactly.
  localparam longint FAR_EPOCH = 1000;
  localparam longint FAR_SECONDS = 61000;
  localparam int     FAR_LENGTH_LOG2 = 29;
  localparam int     FAR_SEGMENT = 7;

  // RUN writes this many cycles after the first output instant of a packet close the gate in the
  // cycle before that sample leaves the channel (with R = 16 and three taps). Neighbouring cycles
  // are tried too, because clk_pkt moves the write by up to one clk_adc cycle.
  int stop_offsets [6] = '{54, 53, 54, 55, 54, 53};

  // Sixteen segments, the one in use with c1 and c2 chosen for a small delay and velocity at its
  // own offset u
  function automatic void far_segments(input int bank);
    longint unsigned offset;
    longint coefficient [4];
    offset = 64'hffff_ffff - (longint'(FAR_SEGMENT) << FAR_LENGTH_LOG2);
    for (int s = 0; s < 16; s++) begin
      coefficient = '{64'h0000_0001_0000_0000 + s * 64'h0000_0000_1000_0000, 0, 0, 0};
      if (s == FAR_SEGMENT) begin
        coefficient[2] = 64'h0000_0002_0000_0000;
        coefficient[1] = 64'h0000_0000_4000_0000 - 2 * coefficient[2] * offset;
        coefficient[0] = 64'h0000_0002_8000_0000 - (coefficient[2] * offset + coefficient[1]) * offset;
      end
      for (int w = 0; w < 4; w++) begin
        write(ADDRESS_SEGMENT + 128 * bank + 8 * s + 2 * w, coefficient[w][31:0]);
        write(ADDRESS_SEGMENT + 128 * bank + 8 * s + 2 * w + 1, coefficient[w][63:32]);
      end
    end
  endfunction

  function automatic void far_registers();
    formula_registers(4, 3);
    write(ADDRESS_SEGMENT_LENGTH, FAR_LENGTH_LOG2);
    write(ADDRESS_SEGMENT_COUNT, 16);
    write(ADDRESS_EPOCH, 32'(FAR_EPOCH));
    write(ADDRESS_CARRIER, 32'h0100_0000);
    write(ADDRESS_CARRIER + 16, 32'h0060_0000);
    write(ADDRESS_BANK_SELECT, 3);
  endfunction

  task automatic stop_sweep(input int first, input int last);
    for (int step = first; step < last; step++) begin
      longint r;
      longint boundary;
      wait_runs(3, 1);
      note($sformatf("channel 1 stopped %0d cycles after the first instant of a packet", stop_offsets[step]));
      r = longint'(1) << run_decim_log2[1];
      boundary = run_first_n[1] + 32 * r * ((adc_edges + 700 - run_first_n[1]) / (32 * r) + 1);
      while (adc_edges < boundary + stop_offsets[step]) @(posedge clk_adc);
      write(ADDRESS_RUN, 1);
      flush_writes();
      note_stop(2, STOP_GATE, control_last_edge);
      wait_adc(600);
      start_channels(2);
    end
    wait_runs(3, 2);
  endtask

  task automatic test_far_epoch();
    longint unsigned index;
    adc_source = SOURCE_RAMP;
    domains_up();
    formula_tables(32767.0);
    formula_bank(1, 0, 64'h0);
    far_segments(1);
    far_registers();
    flush_writes();
    set_time(FAR_SECONDS);
    #(1000.0);
    assert_adc(12);
    check("far_index_saturated", index_known(index) && index == 64'hffff_ffff, "index not saturated");
    wait_adc(1100);
    start_predicted(3, 2048);
    wait_runs(3, 3);

    // Channel 1 stopped alone around a packet boundary, before and after a loss
    stop_sweep(0, 3);

    // Loss with channel 1 stopped
    // The domain is held in reset during the loss, so channel 1's acknowledge is 0 as soon as its
    // run level is, and its table can be written before clk_adc returns.
    note("channel 1 stopped and its table rewritten while clk_adc is lost");
    @(negedge clk_adc);
    note_stop(3, STOP_LOSS, adc_edges - 1);
    cycle_base_known = 1'b0;
    adc_stopped = 1'b1;
    #(800.0);
    write(ADDRESS_RUN, 1);
    flush_writes();
    for (int k = 0; k < 256; k++) write(ADDRESS_TABLE + 256 + k, table_word(k, 28000.0));
    flush_writes();
    adc_stopped = 1'b0;
    wait_runs(1, 2);
    start_channels(2);
    wait_runs(3, 2);

    stop_sweep(3, 6);

    // rst_pkt_n during a reload
    // The reset falls within one clk_adc period after s_axis_tready drops for a reload, while the
    // acknowledge is high, so the clk_adc side sees it at a single edge before the reset clears it.
    for (int step = 0; step < 2; step++) begin
      note($sformatf("rst_pkt_n %0s after a reload starts", (step == 0) ? "12.1 ns" : "6 ns"));
      wait_runs(3, 1);
      write(ADDRESS_CONTEXT_INTERVAL, 3);
      fork
        flush_writes();
        begin
          @(negedge s_axis_tready);
          #((step == 0) ? 12.1 : 6.0);
          assert_pkt_now(8);
        end
      join
      shadow_reset();
      stream_base_old = stream_base_new;
      for (int c = 0; c < CHANNELS; c++) runs_expected[c] += 1;
      far_registers();
      flush_writes();
      wait_adc(2200);
      write(ADDRESS_RUN, 3);
      flush_writes();
    end
    wait_runs(3, 2);
    for (int c = 0; c < CHANNELS; c++)
      check("restarts_seen", run_count[c] == runs_expected[c],
            $sformatf("channel %0d started %0d runs, expected %0d", c, run_count[c], runs_expected[c]));

    segment_count_during_evaluation();
  endtask

  // SEGMENT_COUNT reloaded during an evaluation
  // The write is placed so that the copy changes about 20 cycles after a load cycle, while the
  // evaluation started there is still running. That evaluation keeps the count it started with, so
  // the next load still gives segment 7 and only the load after it gives segment 2. The delay and NCO
  // frequency then change in mid-run, which the chain model does not cover, so the samples are no
  // longer compared.
  localparam int SEGMENT_WRITE_OFFSET = 6;

  task automatic segment_count_during_evaluation();
    longint start;
    longint delay;
    longint frequency;
    longint rate;
    longint old_hertz [CHANNELS];
    longint old_delay_fs [CHANNELS];
    longint new_hertz [CHANNELS];
    longint new_delay_fs [CHANNELS];
    note("SEGMENT_COUNT from 16 to 3 during an evaluation");
    write(ADDRESS_CONTEXT_INTERVAL, 1);
    flush_writes();
    wait_runs(3, 1);
    for (int c = 0; c < CHANNELS; c++) begin
      data_check[c] = CHECK_NONE;
      ephemeris_at(c, 64'hffff_ffff, delay, old_delay_fs[c], frequency, rate, old_hertz[c]);
      recorded_edge[c].delete();
      recorded_hertz[c].delete();
      recorded_delay[c].delete();
    end
    context_record = 1'b1;

    start = next_load_cycle(adc_edges + 100);
    while (adc_edges < start + SEGMENT_WRITE_OFFSET) @(posedge clk_adc);
    write(ADDRESS_SEGMENT_COUNT, 3);
    flush_writes();
    note($sformatf("SEGMENT_COUNT written at edge %0d, %0d cycles after the load cycle", control_last_edge,
                   control_last_edge - start));
    for (int c = 0; c < CHANNELS; c++)
      ephemeris_at(c, 64'hffff_ffff, delay, new_delay_fs[c], frequency, rate, new_hertz[c]);
    while (adc_edges < start + 2048 + 600) @(posedge clk_adc);
    context_record = 1'b0;

    for (int c = 0; c < CHANNELS; c++) begin
      for (int load = 1; load <= 2; load++) begin
        longint hertz;
        longint delay_fs;
        int found;
        hertz = (load == 1) ? old_hertz[c] : new_hertz[c];
        delay_fs = (load == 1) ? old_delay_fs[c] : new_delay_fs[c];
        found = -1;
        foreach (recorded_edge[c][k])
          if (recorded_edge[c][k] - start - 1024 * load <= 3 && start + 1024 * load - recorded_edge[c][k] <= 3)
            found = k;
        check("segment_count_from_evaluation_start", found >= 0,
              $sformatf("channel %0d: no context packet for the load at edge %0d", c, start + 1024 * load));
        if (found < 0) continue;
        check("segment_count_from_evaluation_start",
              recorded_hertz[c][found] == hertz && recorded_delay[c][found] == delay_fs,
              $sformatf("channel %0d load at edge %0d: %016x %016x, expected %016x %016x for SEGMENT_COUNT %0d",
                        c, start + 1024 * load, recorded_hertz[c][found], recorded_delay[c][found], hertz, delay_fs,
                        (load == 1) ? 16 : 3));
      end
    end
  endtask

  `include "ddc_tb_resampler.svh"
  `include "ddc_tb_slip_capture.svh"

  // End of run
  task automatic finish_run();
    for (int c = 0; c < CHANNELS; c++) begin
      if (held_words[c].size() > 0) begin
        check("restart_context_paired_by_stamp", 1'b0,
              $sformatf("channel %0d data packets of a new run with no restart context at the end", c));
        replay_held(c);
      end
    end
    $display("FIGURE cycles %0d", adc_edges);
    foreach (check_names[index]) begin
      string name;
      name = check_names[index];
      if (check_failures[name] == 0)
        $display("check %s: pass (%0d)", name, check_passes[name]);
      else
        $display("check %s: FAIL (%0d of %0d)", name, check_failures[name],
                 check_failures[name] + check_passes[name]);
    end
    if (failures == 0 && check_names.size() > 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failed checks", failures);
    $finish;
  endtask

  `include "ddc_tb_stopped_clock.svh"
  `include "ddc_tb_stop_at_jump.svh"
  `include "ddc_tb_stop_at_first_sample.svh"
  `include "ddc_tb_taps_during_pass.svh"
  `include "ddc_tb_gap_pair.svh"
  `include "ddc_tb_stop_at_lower_r.svh"
  `include "ddc_tb_evaluation_snapshot.svh"

  // A run can hold a second test (+then=NAME), which starts as from power-up: every domain in
  // reset for longer than each minimum and the loss monitor's release, and the bench's own
  // records cleared
  task automatic fresh_start();
    monitor_on = 1'b0;
    control_abort = 1'b1;
    rst_ref_n = 1'b0;
    rst_pkt_n = 1'b0;
    rst_adc_n = 1'b0;
    pkt_reset_ps = now_ps();
    #5000;
    for (int c = 0; c < CHANNELS; c++) held_words[c].delete();
    shadow_reset();
    checker_reset();
    pkt_run_cycles = 0;
    pkt_reset_cycles = 0;
    packet_words.delete();
    axis_stalled = 1'b0;
    cycle_base_known = 1'b0;
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "restart": test_restart();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "decim256": test_decim256();
      "tables": test_tables();
      "carrier_loop": test_carrier_loop();
      "fifo": test_fifo();
      "far_epoch": test_far_epoch();
      "delay_ramp": test_delay_ramp();
      "delay_jump": test_delay_jump();
      "repeat_timing": test_repeat_timing();
      "stopped_bank_load": test_stopped_bank_load();
      "stop_at_publish": test_stop_at_publish();
      "slip_capture": test_slip_capture();
      "stop_at_jump": test_stop_at_jump();
      "stop_at_first_sample": test_stop_at_first_sample();
      "taps_during_pass": test_taps_during_pass();
      "gap_pair": test_gap_pair();
      "stop_at_lower_r": test_stop_at_lower_r();
      "evaluation_snapshot": test_evaluation_snapshot();
      default: check("known_test", 1'b0, {"unknown test ", name});
    endcase
  endtask

  initial begin : main
    real limit_us;
    string second_test;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    second_test = "";
    void'($value$plusargs("then=%s", second_test));
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0) random_state = 1;
    shadow_reset();
    checker_reset();
    for (int s = 0; s < 3; s++) mon_history[s] = '0;
    limit_us = (test_name == "reset_min") ? 3000.0 : 1500.0;
    if (second_test != "") limit_us += 1500.0;
    fork
      begin
        #(limit_us * 1000.0);
        $display("BENCH FAIL watchdog: %s still running after %0.0f us", test_name, limit_us);
        $display("state: resets adc %0d pkt %0d ref %0d, control busy %0d, s_axis_tready %0d, m_axis_tvalid %0d",
                 rst_adc_n, rst_pkt_n, rst_ref_n, control_busy, s_axis_tready, m_axis_tvalid);
        for (int c = 0; c < CHANNELS; c++)
          $display("state: channel %0d runs %0d of %0d, %0d packets in the run, restart context pending %0d",
                   c, run_count[c], runs_expected[c], run_packets[c], restart_pending[c]);
        failures += 1;
        finish_run();
      end
    join_none
    $display("run %s seed %d clk_adc period %0.3f ns", test_name, seed, period_ns);
    run_test(test_name);
    if (second_test != "") begin
      $display("run %s after %s", second_test, test_name);
      fresh_start();
      run_test(second_test);
    end
    finish_run();
  end

endmodule
