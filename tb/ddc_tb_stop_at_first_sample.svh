// Channels stopped as the first sample of their run reaches the packetizer

  // At R = 16 with 16 taps a restarted channel's first output is the sample of edge 367 after the
  // load cycle, and it reaches the packetizer about 444 cycles after it. RUN = 0 is swept over that
  // arrival, measured as the clk_pkt edge that takes the control packet's last word. Each stopped
  // run must send nothing, or its restart context and its whole first data packet. Every stop is
  // followed by a run that must come back with both, and that run is stopped in turn inside a
  // packet, so that the next point restarts from a closed gate. The last two points stop one
  // channel while the other runs on.
  localparam int  FIRST_SAMPLE_DECIM_LOG2 = 4;
  localparam int  FIRST_SAMPLE_TAPS = 16;
  localparam real FIRST_SAMPLE_FROM = 437.5;
  localparam real FIRST_SAMPLE_STEP = 0.4;
  localparam int  FIRST_SAMPLE_POINTS = 12;
  localparam real FIRST_SAMPLE_SINGLE_AT = 439.7;

  // The stop of a run that must finish its packet lands this far after the packet's first instant,
  // well after the packet has opened
  localparam int  FIRST_SAMPLE_RUN_STOP = 200;

  longint first_sample_pkt_origin = 0;
  longint first_sample_pkt_period = 0;
  int     first_sample_whole [CHANNELS] = '{0, 0};
  int     first_sample_none [CHANNELS] = '{0, 0};
  int     first_sample_orphan [CHANNELS] = '{0, 0};

  // Time of clk_adc edge n, extrapolated for edges still to come
  function automatic longint first_sample_edge_ps(input longint n);
    longint last;
    last = edge_time_ps.size() - 1;
    if (n <= last) return edge_time_ps[n];
    return edge_time_ps[last] + (n - last) * adc_period_ps;
  endfunction

  function automatic real first_sample_offset(input longint load, input longint time_ps);
    return real'(time_ps - first_sample_edge_ps(load)) / real'(adc_period_ps);
  endfunction

  // Rising clk_pkt edge, counted from the origin, nearest to the given cycles after a load cycle
  function automatic longint first_sample_pkt_edge(input longint load, input real offset);
    real target_ps;
    target_ps = real'(first_sample_edge_ps(load)) + offset * real'(adc_period_ps);
    return longint'((target_ps - real'(first_sample_pkt_origin)) / real'(first_sample_pkt_period));
  endfunction

  function automatic real first_sample_miss(input longint load, input real offset);
    real miss;
    miss = first_sample_offset(load, first_sample_pkt_origin
                               + first_sample_pkt_edge(load, offset) * first_sample_pkt_period) - offset;
    return (miss < 0.0) ? -miss : miss;
  endfunction

  // RUN written so that the control packet's last word is taken at a chosen clk_pkt edge
  // A packet of one write, queued at a falling edge, mostly ends on s_axis eight rising edges later,
  // but some end at the seventh, so the edge that took the word is measured and reported.
  task automatic first_sample_timed_run(input int run, input longint pkt_edge, output longint taken_ps);
    while (now_ps() < first_sample_pkt_origin + (pkt_edge - 8) * first_sample_pkt_period) @(posedge clk_pkt);
    @(negedge clk_pkt);
    write(ADDRESS_RUN, run);
    flush_writes();
    taken_ps = now_ps() - (now_ps() - first_sample_pkt_origin) % first_sample_pkt_period;
  endtask

  // Wait until the channels of a mask have started every expected run and sent packets of it
  task automatic first_sample_wait(input int mask, input int packets, input longint deadline);
    forever begin
      bit done;
      done = 1'b1;
      for (int c = 0; c < CHANNELS; c++)
        if (mask[c] && (run_count[c] < runs_expected[c] || run_packets[c] < packets)) done = 1'b0;
      if (done || adc_edges >= deadline) break;
      @(negedge clk_pkt);
    end
  endtask

  // One stop at the first sample
  // The run restarted at edge 'restart' is stopped in its first or its second packet and started
  // again, so the next run restarts one or two evaluation periods later. The clk_pkt edges move by
  // 0.05 cycle against a load cycle two periods on and by 0.48 cycle three periods on, so the
  // later restart is taken when the earlier one would miss the target by more than 0.3 cycle.
  task automatic first_sample_stop(input int mask, input real target, inout longint restart,
                                   inout int restart_mask);
    longint r;
    longint span;
    longint start;
    longint run_stop;
    longint stop;
    longint earliest;
    longint latest;
    longint pkt_edge;
    longint taken_ps;
    int level;
    int due;
    real offset;
    int contexts_before [CHANNELS];
    int runs_before [CHANNELS];
    string text;
    string outcome;

    r = longint'(1) << FIRST_SAMPLE_DECIM_LOG2;
    span = (FIRST_SAMPLE_TAPS + 7) * r - 1;
    start = restart + 1024;
    if (first_sample_miss(start, target) > 0.3) start = restart + 2048;
    due = int'((start - restart) / 1024);

    // Running channels stopped inside a packet and started again at once
    while (adc_edges < restart + span + (due - 1) * PACKET_SAMPLES * r + FIRST_SAMPLE_RUN_STOP - 8)
      @(posedge clk_adc);
    level = shadow_run & ~mask;
    write(ADDRESS_RUN, level);
    flush_writes();
    run_stop = control_last_edge;
    start_channels(mask);
    reversed_restarts(restart + span, r, FIRST_SAMPLE_TAPS, run_stop, earliest, latest);
    check("stop_at_first_sample_placed", earliest == start && latest == start,
          $sformatf("RUN = %0d at edge %0d, in packet %0d of the run restarted at edge %0d, restarts at edge %0d or %0d, %0d was wanted",
                    level, run_stop, due, restart, earliest, latest, start));

    // That run came back with its restart context and data
    first_sample_wait(restart_mask, due, start + 300);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!restart_mask[c]) continue;
      check("stop_at_first_sample_restart_sends_data",
            run_count[c] == runs_expected[c] && run_restart_edge[c] == restart && run_packets[c] >= due
            && run_data_ok[c],
            $sformatf("channel %0d: by edge %0d the run restarted at edge %0d %0s", c, adc_edges, restart,
                      (run_count[c] < runs_expected[c])
                        ? $sformatf("has not started, %0d restart contexts and %0d data packets held", restart_contexts[c],
                                    held_words[c].size() / DATA_WORDS)
                        : $sformatf("started at edge %0d with %0d data packets, outputs %0s the model", run_restart_edge[c],
                                    run_packets[c], run_data_ok[c] ? "match" : "differ from")));
    end
    note_stop(mask, STOP_GATE, run_stop);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!mask[c]) continue;
      expect_first_n[c] = start + span;
      contexts_before[c] = restart_contexts[c];
      runs_before[c] = run_count[c];
    end

    // RUN = 0 at the target, then RUN = 3 for the next run
    pkt_edge = first_sample_pkt_edge(start, target);
    first_sample_timed_run(shadow_run & ~mask, pkt_edge, taken_ps);
    stop = control_last_edge;
    offset = first_sample_offset(start, taken_ps);
    text = $sformatf("RUN = %0d taken %0.2f cycles after the load cycle at edge %0d", shadow_run, offset, start);
    check("stop_at_first_sample_placed", offset - target < 1.7 && target - offset < 1.7,
          $sformatf("%0s, aimed at %0.2f cycles", text, target));
    while (adc_edges < start + 524) @(posedge clk_adc);
    start_channels(mask);

    // The stopped run sent nothing, or its restart context and its whole first data packet
    while (adc_edges < start + 1300) @(posedge clk_adc);
    outcome = "";
    for (int c = 0; c < CHANNELS; c++) begin
      int contexts;
      int started;
      int held;
      if (!mask[c]) continue;
      contexts = restart_contexts[c] - contexts_before[c];
      started = run_count[c] - runs_before[c];
      held = held_words[c].size() / DATA_WORDS;
      check("stopped_run_restart_context_has_data", contexts == 0 || started > 0,
            $sformatf("channel %0d sent the restart context stamped %0d ps for its run restarted at edge %0d, and no data packet by edge %0d, %0s",
                      c, restart_stamp[c], start, adc_edges, text));
      check("stopped_run_data_has_restart_context", contexts > 0 || (started == 0 && held == 0),
            $sformatf("channel %0d sent %0d data packets of its run restarted at edge %0d with no restart context, %0s", c,
                      (started > 0) ? run_packets[c] : held, start, text));
      if (started > 0)
        check("stopped_run_sends_whole_packet",
              contexts == 1 && run_restart_edge[c] == start && run_packets[c] == 1 && run_data_ok[c],
              $sformatf("channel %0d run restarted at edge %0d, %0d restart contexts and %0d data packets%0s, %0s", c,
                        run_restart_edge[c], contexts, run_packets[c], run_data_ok[c] ? "" : " that differ from the model",
                        text));
      if (contexts > 0 && started > 0) begin
        first_sample_whole[c] += 1;
        outcome = $sformatf("%0s, channel %0d its whole packet", outcome, c);
      end else if (contexts == 0 && started == 0) begin
        first_sample_none[c] += 1;
        outcome = $sformatf("%0s, channel %0d nothing", outcome, c);
      end else begin
        first_sample_orphan[c] += 1;
        outcome = $sformatf("%0s, channel %0d %0d restart contexts and %0d data packets", outcome, c, contexts,
                            (started > 0) ? run_packets[c] : held);
      end

      // The next run's old run is the stopped one if it started, else the one before it
      if (held > 0) held_words[c].delete();
      if (started == 0) begin
        runs_expected[c] -= 1;
        note_stop(1 << c, STOP_GATE, run_stop);
      end else begin
        note_stop(1 << c, STOP_GATE, stop);
      end
      expect_first_n[c] = start + 1024 + span;
    end
    note({text, ", sent:", outcome.substr(1, outcome.len() - 1)});
    restart = start + 1024;
    restart_mask = mask;
  endtask

  task automatic test_stop_at_first_sample();
    longint restart;
    int restart_mask;
    adc_source = SOURCE_RAMP;
    adc_steady = '{1'b0, 1'b0};
    ready_mode = READY_HIGH;
    domains_up();
    formula_tables(32767.0);
    formula_bank(1, 0, 64'h0000_0002_8000_0000);
    formula_registers(FIRST_SAMPLE_DECIM_LOG2, FIRST_SAMPLE_TAPS);
    write(ADDRESS_CONTEXT_INTERVAL, 0);
    write(ADDRESS_BANK_SELECT, 3);
    stream_base_old = stream_base_new;
    flush_writes();
    time_and_numbering();
    wait_adc(1100);
    start_predicted(3, 2048);
    restart = cycle_base + 2048;
    restart_mask = 3;

    @(posedge clk_pkt);
    first_sample_pkt_origin = now_ps();
    @(posedge clk_pkt);
    first_sample_pkt_period = now_ps() - first_sample_pkt_origin;

    for (int k = 0; k < FIRST_SAMPLE_POINTS; k++)
      first_sample_stop(3, FIRST_SAMPLE_FROM + k * FIRST_SAMPLE_STEP, restart, restart_mask);
    first_sample_stop(2, FIRST_SAMPLE_SINGLE_AT, restart, restart_mask);
    first_sample_stop(1, FIRST_SAMPLE_SINGLE_AT, restart, restart_mask);

    wait_runs(3, 2);
    for (int c = 0; c < CHANNELS; c++) begin
      note($sformatf("channel %0d: %0d stopped runs sent nothing, %0d their whole first packet, %0d a part", c,
                     first_sample_none[c], first_sample_whole[c], first_sample_orphan[c]));
      check("stop_at_first_sample_placed", first_sample_none[c] > 0 && first_sample_whole[c] > 0,
            $sformatf("channel %0d: the sweep gave %0d runs with nothing sent and %0d with a whole packet", c,
                      first_sample_none[c], first_sample_whole[c]));
      check("restarts_seen", run_count[c] == runs_expected[c],
            $sformatf("channel %0d started %0d runs, expected %0d", c, run_count[c], runs_expected[c]));
    end
  endtask
