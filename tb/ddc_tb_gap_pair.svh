// Two clk_adc gaps close together

  // Each event has the edges lost in the first gap, the edges that run between the gaps, the edges
  // lost in the second gap and the edges from the first edge after it to the next load cycle. The
  // first two are 8, 16 and 5 edges 8 edges before a load cycle and 9, 13 and 3 edges 2 edges before
  // one. The others move the second gap's length and the pair's place.
  localparam int PAIR_EVENTS = 18;
  localparam int PAIR_FIRST_LOST [PAIR_EVENTS] = '{8, 9, 8, 8, 8, 8, 8, 9, 9, 8, 10, 8, 9, 8, 8, 9, 8, 8};
  localparam int PAIR_BETWEEN [PAIR_EVENTS] = '{16, 13, 16, 16, 16, 16, 16, 13, 13, 16, 10, 16, 13, 16, 16, 13, 16, 16};
  localparam int PAIR_SECOND_LOST [PAIR_EVENTS] = '{5, 3, 2, 3, 4, 6, 7, 5, 7, 5, 4, 5, 3, 5, 5, 3, 5, 5};
  localparam int PAIR_BEFORE_LOAD [PAIR_EVENTS] = '{8, 2, 8, 8, 8, 8, 8, 2, 2, 4, 6, 8, 2, 8, 100, 100, 600, 8};

  // A slip is seen up to 30 cycles after the lost edges and its evaluation takes up to 400, so a
  // pair that ends further than this before a load cycle restarts the channels there, and one that
  // ends nearer may restart them there or one load cycle later.
  localparam int PAIR_EVALUATION_END = 430;

  bit     pair_watch = 1'b0;
  longint pair_end = -1;
  int     pair_lost = 0;
  string  pair_text = "";
  int     pair_periodic [CHANNELS] = '{0, 0};
  int     pair_runs [CHANNELS] = '{0, 0};
  int     pair_packets [CHANNELS] = '{0, 0};
  int     pair_run_base [CHANNELS] = '{0, 0};

  // Periodic context against the reference time of its load cycle, or the time as counted on
  // through the gaps while the slip cannot yet have been seen
  function automatic void check_pair_load_time(input int c, input longint claim_ps);
    longint nearest;
    longint load_edge;
    real error;
    bit counted;
    if (claim_ps < 0 || !cycle_base_known || pair_end < 0) return;
    nearest = nearest_edge(claim_ps);
    load_edge = nearest + 512 - ((nearest - cycle_base + 512) & 1023);
    if (load_edge < pair_end || load_edge >= edge_time_ps.size()) return;
    error = real'(claim_ps - edge_time_ps[load_edge]) / SAMPLE_PERIOD_PS;
    counted = load_edge - pair_end <= SLIP_SEEN_WITHIN && error + pair_lost <= 1.0 && error + pair_lost >= -1.0;
    check("gap_pair_load_time", (error <= 1.0 && error >= -1.0) || counted,
          $sformatf("channel %0d periodic context of the load cycle at edge %0d is %0.2f periods from its reference and %0.2f from the time as counted, %0d edges after %0s",
                    c, load_edge, error, error + pair_lost, load_edge - pair_end, pair_text));
  endfunction

  // First stamp of the latest packet of a run begun after the pair
  function automatic void check_pair_stamp(input int c);
    longint r;
    longint instant;
    longint claim_ps;
    real error;
    r = longint'(1) << run_decim_log2[c];
    instant = run_next_n[c] - PACKET_SAMPLES * r;
    claim_ps = stamp_claim(run_next_stamp[c] - r * SAMPLE_PERIOD_PS32);
    if (claim_ps < 0 || instant < 0 || instant >= edge_time_ps.size()) return;
    error = real'(claim_ps - edge_time_ps[instant]) / SAMPLE_PERIOD_PS;
    check("gap_pair_stamp_within_one_period", error <= 1.0 && error >= -1.0,
          $sformatf("channel %0d data packet from edge %0d is stamped %0.2f periods from its reference, after %0s", c,
                    instant, error, pair_text));
  endfunction

  always @(negedge clk_pkt) begin
    #(0.002);
    if (pair_watch) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (context_periodic[c] != pair_periodic[c]) begin
          pair_periodic[c] = context_periodic[c];
          check_pair_load_time(c, context_last_claim[c]);
        end
        if (run_count[c] != pair_runs[c] || run_packets[c] != pair_packets[c]) begin
          pair_runs[c] = run_count[c];
          pair_packets[c] = run_packets[c];
          if (run_count[c] > pair_run_base[c] && run_packets[c] > 0 && run_data_ok[c]) check_pair_stamp(c);
        end
      end
    end
  end

  task automatic test_gap_pair();
    longint load_edge;
    int slips_before [CHANNELS];
    int restarts_before [CHANNELS];

    // R = 16, N = 16, a periodic context at every load
    adc_source = SOURCE_RAMP;
    adc_steady = '{1'b0, 1'b0};
    domains_up();
    formula_tables(32767.0);
    formula_bank(1, 0, JUMP_DELAY);
    lowpass_bank(1);
    formula_registers(4, 16);
    write(ADDRESS_CONTEXT_INTERVAL, 1);
    write(ADDRESS_BANK_SELECT, 3);
    stream_base_old = stream_base_new;
    flush_writes();
    time_and_numbering();
    wait_adc(1100);
    start_predicted(3, 2048);
    wait_runs(3, 2);
    stamps_followed = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      pair_periodic[c] = context_periodic[c];
      pair_runs[c] = run_count[c];
      pair_packets[c] = run_packets[c];
    end
    pair_watch = 1'b1;

    load_edge = next_load_cycle(adc_edges);
    for (int e = 0; e < PAIR_EVENTS; e++) begin
      longint last;
      longint deadline;
      int span;

      // Last edge before the first gap, with no packet ending from there to 60 edges after the pair
      span = PAIR_BETWEEN[e] + PAIR_BEFORE_LOAD[e] + 1;
      while (load_edge - span - 16 < adc_edges + 16) load_edge += 1024;
      last = load_edge - span;
      for (int c = 0; c < CHANNELS; c++) begin
        longint r;
        longint packet_last;
        r = longint'(1) << run_decim_log2[c];
        packet_last = run_first_n[c] + (PACKET_SAMPLES - 1) * r;
        while (packet_last < last) packet_last += PACKET_SAMPLES * r;
        check("gap_pair_placed", packet_last > load_edge - PAIR_BEFORE_LOAD[e] + 60,
              $sformatf("event %0d: channel %0d packet ends at edge %0d, within the pair after edge %0d", e, c,
                        packet_last, last));
      end

      while (adc_edges < last + 1) @(negedge clk_adc);
      pair_text = $sformatf("event %0d, %0d edges lost after edge %0d, %0d run, %0d lost, %0d edges before a load cycle",
                            e, PAIR_FIRST_LOST[e], last, PAIR_BETWEEN[e], PAIR_SECOND_LOST[e], PAIR_BEFORE_LOAD[e]);
      note($sformatf("%0s, %0.1f ns after a clk_ref edge", pair_text, real'(ref_offset_ps(last)) / 1000.0));
      for (int c = 0; c < CHANNELS; c++) begin
        slips_before[c] = slip_contexts[c];
        restarts_before[c] = restart_contexts[c];
        pair_run_base[c] = run_count[c];
      end
      note_stop(3, STOP_SLIP, last);
      pair_end = load_edge - PAIR_BEFORE_LOAD[e];
      pair_lost = PAIR_FIRST_LOST[e] + PAIR_SECOND_LOST[e];
      adc_skip = PAIR_FIRST_LOST[e];
      while (adc_edges < last + PAIR_BETWEEN[e] + 1) @(negedge clk_adc);
      adc_skip = PAIR_SECOND_LOST[e];

      // New runs, one packet each, and no further restart for a load period after
      deadline = load_edge + 3072 + 400;
      forever begin
        bit back;
        back = 1'b1;
        for (int c = 0; c < CHANNELS; c++)
          if (run_count[c] < runs_expected[c] || run_packets[c] < 1) back = 1'b0;
        if (back || adc_edges >= deadline) break;
        @(negedge clk_pkt);
      end
      wait_adc(1024);

      for (int c = 0; c < CHANNELS; c++) begin
        bit early;
        early = PAIR_BEFORE_LOAD[e] <= PAIR_EVALUATION_END;
        check("gap_pair_restarts_once",
              slip_contexts[c] - slips_before[c] == 1 && restart_contexts[c] - restarts_before[c] == 1,
              $sformatf("channel %0d sent %0d restart contexts, %0d of them for a slip, after %0s", c,
                        restart_contexts[c] - restarts_before[c], slip_contexts[c] - slips_before[c], pair_text));
        check("gap_pair_channels_run", run_count[c] == runs_expected[c] && run_packets[c] >= 1,
              $sformatf("channel %0d started %0d runs of %0d, with %0d packets in the last, after %0s", c,
                        run_count[c], runs_expected[c], run_packets[c], pair_text));
        if (run_count[c] > pair_run_base[c])
          check("gap_pair_restart_load_cycle",
                run_restart_edge[c] == load_edge || (early && run_restart_edge[c] == load_edge + 1024),
                $sformatf("channel %0d restarted at edge %0d after %0s, the load cycle after the pair is at edge %0d, so the restart is due at edge %0s",
                          c, run_restart_edge[c], pair_text, load_edge,
                          early ? $sformatf("%0d or %0d", load_edge, load_edge + 1024) : $sformatf("%0d", load_edge)));
      end
    end
    pair_watch = 1'b0;
  endtask
