// FIR_TAPS reloaded while a FIR pass is in progress

  // One segment of exactly 100,000 samples gives mu = 0 at R = 16, so every output is one FIR
  // output, taken whole at the old tap count or at the new one. The reloads alternate between 16
  // and 3 taps and move by one cycle each time against the output phase. At 16 taps a pass runs in
  // every cycle, so every lowering meets one.
  localparam longint PASS_DELAY = 64'd100000 << 32;
  localparam int     PASS_RELOADS = 16;
  localparam int     PASS_SAMPLES_BEFORE = 16;

  bit     pass_watch = 1'b0;
  int     pass_checked [CHANNELS] = '{0, 0};
  int     pass_old_taps = 16;
  int     pass_new_taps = 3;
  longint pass_reload = -1;
  longint pass_restart = -1;
  string  pass_text = "";
  int     pass_old_seen [CHANNELS] = '{0, 0};
  int     pass_new_seen [CHANNELS] = '{0, 0};

  function automatic logic [31:0] output_with_taps(input int c, input longint n, input int taps);
    logic [31:0] value;
    int kept;
    kept = model_taps[c];
    model_taps[c] = taps;
    fir_cache[c].delete();
    value = model_output(c, n);
    model_taps[c] = kept;
    fir_cache[c].delete();
    return value;
  endfunction

  // Outputs of packet k of the run that was open at the reload, from where the stream checker
  // stops comparing them
  function automatic void check_pass_packet(input int c, input int k);
    longint r;
    longint first;
    longint total_ps;
    r = longint'(1) << run_decim_log2[c];
    first = recorded_first[c][k];
    if (first < 0 || first >= pass_restart || first + (PACKET_SAMPLES + 1) * r + 160 <= pass_reload) return;
    total_ps = longint'(recorded_words[c][DATA_WORDS * k + 2]) * PS_PER_SECOND
               + longint'({recorded_words[c][DATA_WORDS * k + 3], recorded_words[c][DATA_WORDS * k + 4]});
    for (int j = 0; j < PACKET_SAMPLES; j++) begin
      longint n;
      logic [31:0] word;
      logic [31:0] old_value;
      logic [31:0] new_value;
      bit old_match;
      bit new_match;
      n = first + j * r;
      if (n + 2 * r + 160 <= pass_reload) continue;
      word = recorded_words[c][DATA_WORDS * k + 5 + j];
      old_value = output_with_taps(c, n, pass_old_taps);
      new_value = output_with_taps(c, n, pass_new_taps);
      old_match = (word == old_value);
      new_match = (word == new_value);
      if (!old_match && !new_match) begin
        string other;
        other = "";
        for (int d = -1; d <= 1 && other == ""; d += 2) begin
          if (word == output_with_taps(c, n + d * r, pass_old_taps))
            other = $sformatf(", the output at %0d taps of instant %0d", pass_old_taps, n + d * r);
          else if (word == output_with_taps(c, n + d * r, pass_new_taps))
            other = $sformatf(", the output at %0d taps of instant %0d", pass_new_taps, n + d * r);
        end
        check("taps_during_pass_output_at_old_or_new_n", 1'b0,
              $sformatf("channel %0d sample %0d of the packet stamped %0d s %0d ps, instant %0d, %0d cycles %0s %0s: %08x, expected %08x at %0d taps or %08x at %0d taps%0s",
                        c, j, total_ps / PS_PER_SECOND, total_ps % PS_PER_SECOND, n,
                        (n < pass_reload) ? pass_reload - n : n - pass_reload,
                        (n < pass_reload) ? "before" : "after", pass_text, word, old_value, pass_old_taps, new_value,
                        pass_new_taps, other));
      end else begin
        check("taps_during_pass_output_at_old_or_new_n", !(old_match && !new_match && pass_new_seen[c] > 0),
              $sformatf("channel %0d sample %0d of the packet stamped %0d s %0d ps, instant %0d: %08x is the output at %0d taps, after an output at %0d taps following %0s",
                        c, j, total_ps / PS_PER_SECOND, total_ps % PS_PER_SECOND, n, word, pass_old_taps,
                        pass_new_taps, pass_text));
      end
      if (old_match && !new_match) pass_old_seen[c] += 1;
      if (new_match && !old_match) pass_new_seen[c] += 1;
    end
  endfunction

  always @(negedge clk_pkt) begin
    #(0.002);
    if (pass_watch) begin
      for (int c = 0; c < CHANNELS; c++) begin
        while (pass_checked[c] < recorded_first[c].size()) begin
          check_pass_packet(c, pass_checked[c]);
          pass_checked[c] += 1;
        end
      end
    end
  end

  // One reload of FIR_TAPS, a given number of cycles after a sample of a packet that must be
  // finished before the restart
  task automatic taps_pass_reload(input int taps, input int offset);
    longint r;
    longint first;
    longint target;
    longint reload;
    longint restart;
    int old_taps;
    int span_taps;
    string change;
    wait_runs(3, 1);
    r = longint'(1) << run_decim_log2[0];
    old_taps = effective_taps();
    span_taps = (old_taps > taps) ? old_taps : taps;

    // Packet whose whole span at either count lies in the run, and whose fate holds 16 cycles either side
    first = run_first_n[0] + PACKET_SAMPLES * r * ((adc_edges + 100 - run_first_n[0]) / (PACKET_SAMPLES * r) + 1);
    target = -1;
    for (int attempt = 0; attempt < 8 && target < 0; attempt++) begin
      longint candidate;
      bit wanted;
      candidate = first + attempt * PACKET_SAMPLES * r + PASS_SAMPLES_BEFORE * r + offset;
      wanted = (first + attempt * PACKET_SAMPLES * r - run_restart_edge[0] >= (span_taps + 7) * r);
      for (int c = 0; c < CHANNELS; c++) begin
        for (longint shift = -16; shift <= 16; shift += 16) begin
          longint open_first;
          longint open_last;
          int due;
          bit room;
          if (open_packet_fate(c, candidate + shift, next_load_cycle(candidate + shift), run_decim_log2[c],
                               open_first, open_last, due, room) != 1)
            wanted = 1'b0;
        end
      end
      if (wanted) target = candidate;
    end
    check("taps_during_pass_placed", target >= 0,
          $sformatf("no packet from edge %0d on is finished before the load cycle after a reload at its sample %0d",
                    first, PASS_SAMPLES_BEFORE));
    if (target < 0) target = first + PASS_SAMPLES_BEFORE * r + offset;

    while (adc_edges < target - 8) @(posedge clk_adc);
    write(ADDRESS_FIR_TAPS, taps);
    flush_writes();
    reload = control_last_edge;
    restart = next_load_cycle(reload);
    change = $sformatf("FIR_TAPS went from %0d to %0d at edge %0d (output phase %0d)", old_taps, taps, reload,
                       (reload - cycle_base) & (r - 1));
    note($sformatf("%0s, restart due at edge %0d", change, restart));
    note_stop(3, STOP_RELOAD, reload);
    for (int c = 0; c < CHANNELS; c++) begin
      bit room;
      reload_name[c] = "taps_during_pass";
      reload_change[c] = change;
      reload_restart_edge[c] = restart;
      reload_open_fate[c] = open_packet_fate(c, reload, restart, run_decim_log2[c], reload_open_first[c],
                                             reload_open_last[c], reload_packets_due[c], room);
      reload_contexts_before[c] = restart_contexts[c];
      reload_restarted[c] = 1'b0;
      expect_first_n[c] = restart + (taps + 7) * r - 1;
      pass_old_seen[c] = 0;
      pass_new_seen[c] = 0;
    end
    pass_old_taps = old_taps;
    pass_new_taps = taps;
    pass_reload = reload;
    pass_restart = restart;
    pass_text = change;
    wait_reload_restart();

    // A channel keeps its count until the restart, so the finished packet holds the old count only
    for (int c = 0; c < CHANNELS; c++)
      check("taps_during_pass_placed", pass_old_seen[c] > 0 && pass_new_seen[c] == 0,
            $sformatf("channel %0d sent %0d outputs at the old count and %0d at the new one before the restart after %0s", c,
                      pass_old_seen[c], pass_new_seen[c], change));
  endtask

  task automatic test_taps_during_pass();
    adc_source = SOURCE_RAMP;
    adc_steady = '{1'b0, 1'b0};
    for (int c = 0; c < CHANNELS; c++) begin
      recorded_words[c].delete();
      recorded_first[c].delete();
      pass_checked[c] = 0;
    end
    data_record = 1'b1;
    pass_watch = 1'b1;
    bring_up_formula(4, 16, PASS_DELAY, 3);
    for (int step = 0; step < PASS_RELOADS; step++)
      taps_pass_reload((step % 2 == 0) ? 3 : 16, step);
    pass_watch = 1'b0;
    data_record = 1'b0;
    for (int c = 0; c < CHANNELS; c++)
      check("restarts_seen", run_count[c] == runs_expected[c],
            $sformatf("channel %0d started %0d runs, expected %0d", c, run_count[c], runs_expected[c]));
  endtask
