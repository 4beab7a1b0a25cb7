// CARRIER_FACTOR and FREQ_OFFSET written while an evaluation runs

  // Both channels run at R = 16 with 16 taps on a delay that ramps (c1 = 0.05 and c2 = 0.004 sample
  // periods), so every load brings a new F, a rate A that moves the phase by a few hundredths of a
  // cycle over the period, and a new mu, while W stays at 6,250. Each event writes in one evaluation
  // at the given number of cycles after its start. The first writes channel 0's CARRIER_FACTOR and
  // channel 1's FREQ_OFFSET just before RUN, during the evaluation that the restart loads, the next
  // ones sweep CARRIER_FACTOR of both channels over the evaluation, and the last two write FREQ_OFFSET
  // of both. Every write lands far from the evaluation's start, so the load after it must take F and A
  // from the values before the write and the load after that from the new ones.
  localparam int          SNAPSHOT_EVENTS = 17;
  localparam int          SNAPSHOT_WRITE_AT [SNAPSHOT_EVENTS] = '{250, 180, 200, 215, 230, 245, 260, 275, 290, 305,
                                                                    320, 335, 350, 370, 390, 200, 300};
  localparam logic [1:0]  SNAPSHOT_FACTOR_MASK [SNAPSHOT_EVENTS] = '{1, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 0, 0};
  localparam logic [1:0]  SNAPSHOT_OFFSET_MASK [SNAPSHOT_EVENTS] = '{2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 3, 3};
  localparam int          SNAPSHOT_FIRST_LOAD = 2;
  localparam int          SNAPSHOT_LOADS = SNAPSHOT_EVENTS + 4;
  localparam longint      SNAPSHOT_C0 = 64'h0001_86A0_5EB8_51EC;
  localparam longint      SNAPSHOT_C1 = 64'h0000_0000_0CCC_CCCD;
  localparam longint      SNAPSHOT_C2 = 64'h0000_0000_0106_24DD;
  localparam logic [31:0] SNAPSHOT_FACTOR [CHANNELS][2] = '{'{32'h2119_0329, 32'h1FB5_A121},
                                                              '{32'h2A3C_11F7, 32'h2B0E_C3A5}};
  localparam logic [47:0] SNAPSHOT_OFFSET [CHANNELS][2] = '{'{48'h214F_16E9_BA23, 48'h2150_16E9_BA23},
                                                              '{48'h1E0A_5C3D_7F19, 48'h1E09_5C3D_7F19}};

  // The tone lies about 0.005 cycles per sample below FREQ_OFFSET, which K * Rt brings back near 0.
  localparam longint      SNAPSHOT_TONE_BELOW = 64'h0140_0000;

  // Targets by load, the load at edge cycle_base + 1024p being number p
  bit          snapshot_known [SNAPSHOT_LOADS];
  longint      snapshot_frequency [CHANNELS][SNAPSHOT_LOADS];
  longint      snapshot_rate [CHANNELS][SNAPSHOT_LOADS];
  longint      snapshot_hertz [CHANNELS][SNAPSHOT_LOADS];
  longint      snapshot_after_frequency [CHANNELS][SNAPSHOT_LOADS];
  longint      snapshot_after_rate [CHANNELS][SNAPSHOT_LOADS];
  longint      snapshot_delay_fs [SNAPSHOT_LOADS];
  longint      snapshot_whole [SNAPSHOT_LOADS];
  longint      snapshot_mu [SNAPSHOT_LOADS];
  string       snapshot_cause [SNAPSHOT_LOADS];

  // Chain model with a new F, A and mu at every load
  // A load period found to follow F or A as written during its evaluation keeps that choice, so
  // that the later periods are compared with the phase that the channel really carries.
  longint      snapshot_phase [CHANNELS][SNAPSHOT_LOADS];
  bit          snapshot_late_frequency [CHANNELS][SNAPSHOT_LOADS];
  bit          snapshot_late_rate [CHANNELS][SNAPSHOT_LOADS];
  longint      snapshot_restart = 0;
  longint      snapshot_cic [CHANNELS][longint];
  longint      snapshot_fir [CHANNELS][longint];
  logic [31:0] snapshot_seen [CHANNELS][longint];

  // Targets of the evaluation loaded at a load, from the shadow as it stands
  // After says that the shadow already holds the evaluation's write, which gives the pair that a
  // load taking the write too early would show.
  function automatic bit snapshot_evaluate(input int load, input bit after);
    longint unsigned index;
    bit clear;
    longint delay;
    longint delay_fs;
    longint frequency;
    longint rate;
    longint hertz;
    index = evaluation_index(cycle_base + 1024 * (load - 1), clear);
    for (int c = 0; c < CHANNELS; c++) begin
      ephemeris_at(c, index, delay, delay_fs, frequency, rate, hertz);
      snapshot_after_frequency[c][load] = frequency;
      snapshot_after_rate[c][load] = rate;
      if (!after) begin
        snapshot_frequency[c][load] = frequency;
        snapshot_rate[c][load] = rate;
        snapshot_hertz[c][load] = hertz;
      end
    end
    if (!after) begin
      snapshot_delay_fs[load] = delay_fs;
      snapshot_whole[load] = delay >>> (32 + effective_decim_log2());
      snapshot_mu[load] = (delay >> (16 + effective_decim_log2())) & 64'hffff;
      snapshot_known[load] = 1'b1;
      snapshot_cause[load] = $sformatf("began at edge %0d with U = %0d and saw no write", cycle_base + 1024 * (load - 1),
                                       index);
    end
    return clear;
  endfunction

  // Phase at each load from the restart on
  function automatic void snapshot_phases(input int c);
    longint phase;
    phase = 0;
    for (int p = SNAPSHOT_FIRST_LOAD; p < SNAPSHOT_LOADS; p++) begin
      snapshot_phase[c][p] = phase;
      if (!snapshot_known[p]) break;
      phase += 1024 * snapshot_target_frequency(c, p) + 523776 * snapshot_target_rate(c, p);
    end
    snapshot_cic[c].delete();
    snapshot_fir[c].delete();
  endfunction

  function automatic longint snapshot_target_frequency(input int c, input int load);
    return snapshot_late_frequency[c][load] ? snapshot_after_frequency[c][load] : snapshot_frequency[c][load];
  endfunction

  function automatic longint snapshot_target_rate(input int c, input int load);
    return snapshot_late_rate[c][load] ? snapshot_after_rate[c][load] : snapshot_rate[c][load];
  endfunction

  function automatic logic [47:0] snapshot_theta(input int c, input longint edge_index);
    int p;
    longint offset;
    longint frequency;
    longint rate;
    p = int'((edge_index - cycle_base) / 1024);
    offset = (edge_index - cycle_base) % 1024;
    frequency = snapshot_target_frequency(c, p);
    rate = snapshot_target_rate(c, p);
    return 48'(snapshot_phase[c][p] + offset * frequency + rate * (offset * (offset - 1) / 2));
  endfunction

  function automatic longint snapshot_cic_output(input int c, input longint n);
    longint sum_i;
    longint sum_q;
    longint round;
    int shift;
    if (snapshot_cic[c].exists(n)) return snapshot_cic[c][n];
    sum_i = 0;
    sum_q = 0;
    for (int j = 0; j < cic_length[c] && n - j >= snapshot_restart; j++) begin
      logic [31:0] pair;
      longint sample_i;
      longint sample_q;
      longint sine;
      longint cosine;
      pair = adc_pair(c, n - j);
      sample_i = sign16(pair[15:0]);
      sample_q = sign16(pair[31:16]);
      nco_lookup(c, snapshot_theta(c, n - j), sine, cosine);
      sum_i += cic_response[c][j] * ((sample_i * cosine + sample_q * sine + 16384) >>> 15);
      sum_q += cic_response[c][j] * ((sample_q * cosine - sample_i * sine + 16384) >>> 15);
    end
    shift = 5 * model_decim_log2[c] + 2;
    round = longint'(1) << (shift - 1);
    snapshot_cic[c][n] = {32'(saturate16((sum_i + round) >>> shift)), 32'(saturate16((sum_q + round) >>> shift))};
    return snapshot_cic[c][n];
  endfunction

  function automatic longint snapshot_fir_output(input int c, input longint n);
    longint sum_i;
    longint sum_q;
    longint r;
    if (snapshot_fir[c].exists(n)) return snapshot_fir[c][n];
    r = longint'(1) << model_decim_log2[c];
    sum_i = 0;
    sum_q = 0;
    for (int k = 0; k < model_taps[c]; k++) begin
      longint value;
      value = snapshot_cic_output(c, n - k * r);
      sum_i += model_coefficient[c][k] * longint'(signed'(value[63:32]));
      sum_q += model_coefficient[c][k] * longint'(signed'(value[31:0]));
    end
    snapshot_fir[c][n] = {32'(saturate16((sum_i + 16384) >>> 15)), 32'(saturate16((sum_q + 16384) >>> 15))};
    return snapshot_fir[c][n];
  endfunction

  // Output {I, Q} of the instant ending at edge n, with the mu of the load before it
  function automatic logic [31:0] snapshot_output(input int c, input longint n);
    longint f [4];
    longint r;
    longint mu;
    longint out_i;
    longint out_q;
    r = longint'(1) << model_decim_log2[c];
    mu = snapshot_mu[int'((n - cycle_base) / 1024)];
    for (int k = 0; k < 4; k++) f[k] = snapshot_fir_output(c, n - k * r);
    out_i = farrow(longint'(signed'(f[0][63:32])), longint'(signed'(f[1][63:32])),
                   longint'(signed'(f[2][63:32])), longint'(signed'(f[3][63:32])), mu);
    out_q = farrow(longint'(signed'(f[0][31:0])), longint'(signed'(f[1][31:0])),
                   longint'(signed'(f[2][31:0])), longint'(signed'(f[3][31:0])), mu);
    return {16'(out_i), 16'(out_q)};
  endfunction

  // Recorded samples by instant, placed by their stamps on the grid of the run
  function automatic void snapshot_collect(input int c, input longint first);
    longint r;
    r = longint'(1) << model_decim_log2[c];
    snapshot_seen[c].delete();
    for (int k = 0; k < recorded_first[c].size(); k++) begin
      int base;
      longint claim_ps;
      longint offset;
      longint n;
      base = DATA_WORDS * k;
      claim_ps = stamp_claim(longint'(recorded_words[c][base + 2]) * PS_PER_SECOND
                             + longint'({recorded_words[c][base + 3], recorded_words[c][base + 4]}));
      if (claim_ps < 0) continue;
      offset = nearest_edge(claim_ps) - first;
      if (offset < -r / 2) continue;
      n = first + r * ((offset + r / 2) / r);
      for (int j = 0; j < PACKET_SAMPLES; j++) snapshot_seen[c][n + j * r] = recorded_words[c][base + 5 + j];
    end
  endfunction

  // Samples of one load period against the model
  function automatic void snapshot_compare(input int c, input int load, output int compared, output int differ,
                                           output string text);
    longint r;
    longint start;
    r = longint'(1) << model_decim_log2[c];
    start = cycle_base + 1024 * load;
    compared = 0;
    differ = 0;
    text = "";
    for (longint n = start + r - 1; n < start + 1024; n += r) begin
      logic [31:0] expected;
      if (!snapshot_seen[c].exists(n)) continue;
      expected = snapshot_output(c, n);
      compared += 1;
      if (snapshot_seen[c][n] != expected) begin
        if (differ == 0)
          text = $sformatf("at instant %0d (cycle %0d): %08x, expected %08x", n, n - start, snapshot_seen[c][n],
                           expected);
        differ += 1;
      end
    end
  endfunction

  // Every load period of a channel
  // A period that differs is matched against F and A each from the registers at the evaluation's
  // start or from those written during it. The first mix that fits is kept for the later periods,
  // and where none fits the comparison stops, because the NCO phase carries the error on.
  function automatic void snapshot_check_data(input int c, input int last_load);
    for (int p = SNAPSHOT_FIRST_LOAD; p <= last_load; p++) begin
      snapshot_late_frequency[c][p] = 1'b0;
      snapshot_late_rate[c][p] = 1'b0;
    end
    snapshot_phases(c);
    for (int p = SNAPSHOT_FIRST_LOAD; p <= last_load; p++) begin
      int compared;
      int differ;
      int mix;
      string text;
      string found;
      bit fitted;
      snapshot_compare(c, p, compared, differ, text);
      if (differ == 0) begin
        check("evaluation_snapshot_data", compared >= 32,
              $sformatf("channel %0d load at edge %0d: %0d samples compared", c, cycle_base + 1024 * p, compared));
        continue;
      end
      found = "";
      for (mix = 1; mix < 4 && found == ""; mix++) begin
        int mix_compared;
        int mix_differ;
        string mix_text;
        if (mix[0] && snapshot_after_frequency[c][p] == snapshot_frequency[c][p]) continue;
        if (mix[1] && snapshot_after_rate[c][p] == snapshot_rate[c][p]) continue;
        snapshot_late_frequency[c][p] = mix[0];
        snapshot_late_rate[c][p] = mix[1];
        snapshot_phases(c);
        snapshot_compare(c, p, mix_compared, mix_differ, mix_text);
        if (mix_differ == 0 && mix_compared == compared)
          found = (mix == 3) ? "They follow the registers as written during the evaluation."
                  : (mix == 2) ? "They follow F from the registers at its start and A from those written during it."
                  : "They follow F from the registers written during the evaluation and A from those at its start.";
      end
      fitted = found != "";
      if (!fitted) begin
        snapshot_late_frequency[c][p] = 1'b0;
        snapshot_late_rate[c][p] = 1'b0;
        snapshot_phases(c);
        found = "They follow no mix of the registers at its start and those written during it.";
      end
      check("evaluation_snapshot_data", 1'b0,
            $sformatf("channel %0d load at edge %0d, from the evaluation that %0s: %0d of %0d samples differ from F = %012x and A = %012x, the first %0s. %0s",
                      c, cycle_base + 1024 * p, snapshot_cause[p], differ, compared,
                      48'(snapshot_frequency[c][p]), 48'(snapshot_rate[c][p]), text, found));
      if (!fitted) begin
        note($sformatf("channel %0d samples after the load at edge %0d not compared", c, cycle_base + 1024 * p));
        break;
      end
    end
  endfunction

  // Context of each load, the restart context included, against the evaluation's Hz and Dfs
  function automatic void snapshot_check_contexts(input int c, input int last_load, input longint first);
    for (int p = SNAPSHOT_FIRST_LOAD; p <= last_load; p++) begin
      longint target;
      int found;
      target = (p == SNAPSHOT_FIRST_LOAD) ? first : cycle_base + 1024 * p;
      found = -1;
      foreach (recorded_edge[c][k])
        if (recorded_edge[c][k] - target <= 3 && target - recorded_edge[c][k] <= 3) found = k;
      if (found < 0) begin
        check("evaluation_snapshot_context", 1'b0,
              $sformatf("channel %0d: no context packet for the load at edge %0d", c, cycle_base + 1024 * p));
        continue;
      end
      check("evaluation_snapshot_context",
            recorded_hertz[c][found] == snapshot_hertz[c][p] && recorded_delay[c][found] == snapshot_delay_fs[p],
            $sformatf("channel %0d load at edge %0d, from the evaluation that %0s: %016x %016x, expected %016x %016x",
                      c, cycle_base + 1024 * p, snapshot_cause[p], recorded_hertz[c][found],
                      recorded_delay[c][found], snapshot_hertz[c][p], snapshot_delay_fs[p]));
    end
  endfunction

  task automatic test_evaluation_snapshot();
    longint r;
    longint first;
    int last_load;

    adc_source = SOURCE_TONE;
    adc_steady = '{1'b0, 1'b0};
    for (int c = 0; c < CHANNELS; c++) tone_step[c] = longint'(SNAPSHOT_OFFSET[c][0] >> 16) - SNAPSHOT_TONE_BELOW;
    ready_mode = READY_HIGH;
    for (int c = 0; c < CHANNELS; c++) begin
      recorded_words[c].delete();
      recorded_first[c].delete();
      recorded_edge[c].delete();
      recorded_hertz[c].delete();
      recorded_delay[c].delete();
    end
    for (int p = 0; p < SNAPSHOT_LOADS; p++) snapshot_known[p] = 1'b0;

    // Ramp in segment 0 of bank 1, epoch at the time set
    domains_up();
    formula_tables(32767.0);
    formula_bank(1, 0, SNAPSHOT_C0);
    write(ADDRESS_SEGMENT + 128 + 2, SNAPSHOT_C1[31:0]);
    write(ADDRESS_SEGMENT + 128 + 3, SNAPSHOT_C1[63:32]);
    write(ADDRESS_SEGMENT + 128 + 4, SNAPSHOT_C2[31:0]);
    write(ADDRESS_SEGMENT + 128 + 5, SNAPSHOT_C2[63:32]);
    formula_registers(4, 16);
    write(ADDRESS_CONTEXT_INTERVAL, 1);
    write(ADDRESS_EPOCH, 1000);
    for (int c = 0; c < CHANNELS; c++) begin
      write(ADDRESS_FREQ_LOW + 16 * c, SNAPSHOT_OFFSET[c][0][31:0]);
      write(ADDRESS_FREQ_HIGH + 16 * c, {16'h0, SNAPSHOT_OFFSET[c][0][47:32]});
      write(ADDRESS_CARRIER + 16 * c, SNAPSHOT_FACTOR[c][0]);
    end
    write(ADDRESS_BANK_SELECT, 3);
    stream_base_old = stream_base_new;
    flush_writes();
    set_time(1000);
    #(1000.0);
    assert_adc(12);
    for (int c = 0; c < CHANNELS; c++) data_check[c] = CHECK_NONE;
    context_record = 1'b1;
    data_record = 1'b1;
    r = longint'(1) << effective_decim_log2();
    snapshot_restart = cycle_base + 1024 * SNAPSHOT_FIRST_LOAD;
    first = snapshot_restart + (effective_taps() + 7) * r - 1;

    // One event in each evaluation from the one before the restart on
    for (int e = 0; e < SNAPSHOT_EVENTS; e++) begin
      longint start;
      longint at;
      int load;
      int words;
      bit clear;
      string written;
      load = e + SNAPSHOT_FIRST_LOAD;
      start = cycle_base + 1024 * (load - 1);
      words = 4 + 2 * ($countones(SNAPSHOT_FACTOR_MASK[e]) + 2 * $countones(SNAPSHOT_OFFSET_MASK[e]) + (e == 0));
      while (adc_edges < start + 16) @(posedge clk_adc);
      clear = snapshot_evaluate(load, 1'b0);
      check("evaluation_snapshot_placed", clear && snapshot_whole[load] == snapshot_whole[SNAPSHOT_FIRST_LOAD],
            $sformatf("evaluation from edge %0d: clear of a step of U %0d, W %0d against %0d at the restart", start,
                      clear, snapshot_whole[load], snapshot_whole[SNAPSHOT_FIRST_LOAD]));

      while (adc_edges < start + SNAPSHOT_WRITE_AT[e] - 3 * words / 2) @(posedge clk_adc);
      written = "";
      for (int c = 0; c < CHANNELS; c++) begin
        if (!SNAPSHOT_FACTOR_MASK[e][c]) continue;
        write(ADDRESS_CARRIER + 16 * c,
              SNAPSHOT_FACTOR[c][(shadow_carrier[c] == SNAPSHOT_FACTOR[c][0]) ? 1 : 0]);
        written = {written, (written == "") ? "" : " and ", $sformatf("CARRIER_FACTOR of channel %0d", c)};
      end
      for (int c = 0; c < CHANNELS; c++) begin
        logic [47:0] value;
        if (!SNAPSHOT_OFFSET_MASK[e][c]) continue;
        value = SNAPSHOT_OFFSET[c][(48'(shadow_frequency[c]) == SNAPSHOT_OFFSET[c][0]) ? 1 : 0];
        write(ADDRESS_FREQ_LOW + 16 * c, value[31:0]);
        write(ADDRESS_FREQ_HIGH + 16 * c, {16'h0, value[47:32]});
        written = {written, (written == "") ? "" : " and ", $sformatf("FREQ_OFFSET of channel %0d", c)};
      end
      if (e == 0) begin
        write(ADDRESS_RUN, 3);
        written = {written, " just before RUN = 3"};
      end
      void'(snapshot_evaluate(load, 1'b1));
      flush_writes();
      at = control_last_edge - start;
      snapshot_cause[load] = $sformatf("began at edge %0d and saw %0s written %0d cycles after its start", start,
                                       written, at);
      note($sformatf("%0s at edge %0d, %0d cycles after the evaluation's start at edge %0d", written,
                     control_last_edge, at, start));
      check("evaluation_snapshot_placed", at >= SNAPSHOT_WRITE_AT[e] - 12 && at <= SNAPSHOT_WRITE_AT[e] + 12,
            $sformatf("%0s written %0d cycles after the evaluation's start at edge %0d, aimed at %0d", written, at,
                      start, SNAPSHOT_WRITE_AT[e]));
      if (e == 0) begin
        for (int c = 0; c < CHANNELS; c++) begin
          runs_expected[c] += 1;
          expect_first_n[c] = first;
        end
      end
    end

    // Two evaluations with no write, then the samples of the last load period
    last_load = SNAPSHOT_EVENTS + SNAPSHOT_FIRST_LOAD + 1;
    for (int load = SNAPSHOT_EVENTS + SNAPSHOT_FIRST_LOAD; load <= last_load; load++) begin
      while (adc_edges < cycle_base + 1024 * (load - 1) + 16) @(posedge clk_adc);
      check("evaluation_snapshot_placed", snapshot_evaluate(load, 1'b0),
            $sformatf("evaluation from edge %0d within %0d ps of a step of U", cycle_base + 1024 * (load - 1),
                      EDGE_MARGIN_PS));
    end
    while (adc_edges < cycle_base + 1024 * (last_load + 1) + 800) @(posedge clk_adc);
    data_record = 1'b0;
    context_record = 1'b0;

    for (int c = 0; c < CHANNELS; c++) begin
      check("restarts_seen", run_count[c] == runs_expected[c] && run_restart_edge[c] == snapshot_restart,
            $sformatf("channel %0d started %0d runs, expected %0d, the last at edge %0d, expected %0d", c,
                      run_count[c], runs_expected[c], run_restart_edge[c], snapshot_restart));
      model_start(c);
      snapshot_collect(c, first);
      snapshot_check_data(c, last_load);
      snapshot_check_contexts(c, last_load, first);
    end
  endtask
