  // Lost clk_adc edges around the reference toggle and the load cycle

  localparam longint REF_PERIOD_PS = 100_000;

  // Gap sweep
  // Each gap has its lost edges, the edges from the first edge after it to the next load cycle, and
  // the time in ns from the last clk_ref edge to the last clk_adc edge before it. The gap is moved by
  // up to four edges to meet that time, except where the time is -1. The first two are the cases of
  // 12 edges lost 5 edges before a load cycle and 7 edges lost 150 cycles before one.
  localparam int GAP_EVENTS = 22;
  localparam int GAP_LOST [GAP_EVENTS] = '{
    12, 7,
    6, 10, 14, 9, 13, 8, 12, 7, 11, 6, 10, 14, 9, 13, 8, 11,
    9, 12,
    10, 13};
  localparam int GAP_BEFORE_LOAD [GAP_EVENTS] = '{
    5, 150,
    5, 6, 7, 8, 5, 6, 7, 8, 5, 6, 7, 8, 5, 6, 7, 8,
    150, 150,
    400, 1016};
  localparam int GAP_REF_OFFSET_NS [GAP_EVENTS] = '{
    -1, -1,
    0, 29, 58, 87, 16, 45, 74, 3, 32, 61, 90, 19, 48, 77, 6, 35,
    5, 55,
    50, 7};

  // A slip is seen up to a clk_ref period and the crossing latency after the gap, so a load in that
  // time may still carry the count from before the gap
  localparam int SLIP_SEEN_WITHIN = 48;

  longint ref_edge_ps = 0;
  bit     gap_watch = 1'b0;
  longint gap_edge = -1;
  int     gap_lost = 0;
  int     watched_periodic [CHANNELS] = '{0, 0};
  int     watched_runs [CHANNELS] = '{0, 0};
  int     watched_packets [CHANNELS] = '{0, 0};
  int     gap_slips [CHANNELS];
  int     gap_restarts [CHANNELS];
  string  gap_text = "";
  real    worst_load_error = 0.0;
  real    worst_stamp_error = 0.0;

  always @(posedge clk_ref) ref_edge_ps = now_ps();

  // Time from the last clk_ref edge to clk_adc edge n, with no gap before n
  function automatic longint ref_offset_ps(input longint n);
    longint edge_ps;
    edge_ps = edge_time_ps[adc_edges - 1] + (n - adc_edges + 1) * adc_period_ps;
    return ((edge_ps - ref_edge_ps) % REF_PERIOD_PS + REF_PERIOD_PS) % REF_PERIOD_PS;
  endfunction

  // Periodic context against the reference time of its load cycle
  function automatic void check_load_time(input int c, input longint claim_ps);
    longint nearest;
    longint load_edge;
    real error;
    bit stale;
    if (claim_ps < 0 || !cycle_base_known) return;
    nearest = nearest_edge(claim_ps);
    load_edge = nearest + 512 - ((nearest - cycle_base + 512) & 1023);
    if (load_edge < 0 || load_edge >= edge_time_ps.size()) return;
    error = real'(claim_ps - edge_time_ps[load_edge]) / SAMPLE_PERIOD_PS;
    stale = gap_edge >= 0 && load_edge > gap_edge && load_edge - gap_edge <= SLIP_SEEN_WITHIN
            && error + gap_lost <= 1.0 && error + gap_lost >= -1.0;
    check("load_time_within_one_period", (error <= 1.0 && error >= -1.0) || stale,
          $sformatf("channel %0d periodic context of the load cycle at edge %0d is %0.2f periods from its reference, %0d edges after %0s",
                    c, load_edge, error, load_edge - gap_edge, gap_text));
    if (!stale && error > worst_load_error) worst_load_error = error;
    if (!stale && -error > worst_load_error) worst_load_error = -error;
  endfunction

  // Latest data packet against the reference time of its first sample
  function automatic void check_packet_stamp(input int c);
    longint r;
    longint instant;
    longint claim_ps;
    real error;
    r = longint'(1) << run_decim_log2[c];
    instant = run_next_n[c] - PACKET_SAMPLES * r;
    claim_ps = stamp_claim(run_next_stamp[c] - r * SAMPLE_PERIOD_PS32);
    if (claim_ps < 0 || instant < 0 || instant >= edge_time_ps.size()) return;
    error = real'(claim_ps - edge_time_ps[instant]) / SAMPLE_PERIOD_PS;
    check("data_stamp_within_one_period", error <= 1.0 && error >= -1.0,
          $sformatf("channel %0d data packet from edge %0d is stamped %0.2f periods from its reference, after %0s", c,
                    instant, error, gap_text));
    if (error > worst_stamp_error) worst_stamp_error = error;
    if (-error > worst_stamp_error) worst_stamp_error = -error;
  endfunction

  // The stream checker has taken the packet by then
  always @(negedge clk_pkt) begin
    #(0.002);
    if (gap_watch) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (context_periodic[c] != watched_periodic[c]) begin
          watched_periodic[c] = context_periodic[c];
          check_load_time(c, context_last_claim[c]);
        end
        if (run_count[c] != watched_runs[c] || run_packets[c] != watched_packets[c]) begin
          watched_runs[c] = run_count[c];
          watched_packets[c] = run_packets[c];
          if (run_packets[c] > 0 && run_data_ok[c]) check_packet_stamp(c);
        end
      end
    end
  end

  // Restarts since the last gap, up to the next one
  function automatic void check_gap_slips();
    for (int c = 0; c < CHANNELS; c++) begin
      check("gap_seen_as_one_slip",
            slip_contexts[c] - gap_slips[c] == 1 && restart_contexts[c] - gap_restarts[c] == 1,
            $sformatf("channel %0d sent %0d restart contexts, %0d of them for a slip, after %0s", c,
                      restart_contexts[c] - gap_restarts[c], slip_contexts[c] - gap_slips[c], gap_text));
      check("channels_run_after_gap", run_count[c] == runs_expected[c] && run_packets[c] >= 1,
            $sformatf("channel %0d started %0d runs of %0d, with %0d packets in the last, after %0s", c,
                      run_count[c], runs_expected[c], run_packets[c], gap_text));
    end
  endfunction

  task automatic test_slip_capture();
    longint load_edge;

    // R = 16, N = 16, a periodic context at every load
    adc_source = SOURCE_RAMP;
    domains_up();
    formula_config(4, 16, 64'h0000_0002_8000_0000);
    write(ADDRESS_CONTEXT_INTERVAL, 1);
    flush_writes();
    time_and_numbering();
    wait_adc(1100);
    start_predicted(3, 2048);
    wait_runs(3, 2);
    stamps_followed = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      watched_periodic[c] = context_periodic[c];
      watched_runs[c] = run_count[c];
      watched_packets[c] = run_packets[c];
    end
    gap_watch = 1'b1;

    load_edge = next_load_cycle(adc_edges);
    for (int e = 0; e < GAP_EVENTS; e++) begin
      longint nominal;
      longint last;
      longint offset_ps;
      longint miss_ps;
      longint deadline;
      int before_load;

      // Last edge before the gap
      while (load_edge - GAP_BEFORE_LOAD[e] - 6 < adc_edges + 16) load_edge += 1024;
      nominal = load_edge - GAP_BEFORE_LOAD[e] - 1;
      last = nominal;
      miss_ps = 0;
      if (GAP_REF_OFFSET_NS[e] >= 0) begin
        miss_ps = REF_PERIOD_PS;
        for (longint n = nominal - 4; n <= nominal + 4; n++) begin
          longint miss;
          miss = ref_offset_ps(n) - longint'(GAP_REF_OFFSET_NS[e]) * 1000;
          if (miss > REF_PERIOD_PS / 2) miss -= REF_PERIOD_PS;
          if (miss < -REF_PERIOD_PS / 2) miss += REF_PERIOD_PS;
          if (miss < 0) miss = -miss;
          if (miss < miss_ps) begin
            miss_ps = miss;
            last = n;
          end
        end
      end
      offset_ps = ref_offset_ps(last);
      before_load = int'(load_edge - last - 1);

      // No packet may end just after the gap, because its samples there would carry a stamp from before
      for (int c = 0; c < CHANNELS; c++) begin
        longint r;
        longint packet_last;
        r = longint'(1) << run_decim_log2[c];
        packet_last = run_first_n[c] + (PACKET_SAMPLES - 1) * r;
        while (packet_last < last) packet_last += PACKET_SAMPLES * r;
        check("slip_gap_placed", packet_last > last + 60 && miss_ps <= adc_period_ps / 2 + 1,
              $sformatf("gap %0d: channel %0d packet ends at edge %0d, %0d ps from the wanted clk_ref offset", e, c,
                        packet_last, miss_ps));
      end

      while (adc_edges < last + 1) @(negedge clk_adc);
      if (e > 0) check_gap_slips();

      // Gap
      gap_text = $sformatf("gap %0d of %0d edges after edge %0d, %0.1f ns after a clk_ref edge and %0d edges before a load cycle",
                           e, GAP_LOST[e], last, real'(offset_ps) / 1000.0, before_load);
      note(gap_text);
      for (int c = 0; c < CHANNELS; c++) begin
        gap_slips[c] = slip_contexts[c];
        gap_restarts[c] = restart_contexts[c];
      end
      note_stop(3, STOP_SLIP, adc_edges - 1);
      gap_edge = adc_edges - 1;
      gap_lost = GAP_LOST[e];
      adc_skip = GAP_LOST[e];

      // New runs, one packet each
      deadline = load_edge + 3072 + 400;
      forever begin
        bit back;
        back = 1'b1;
        for (int c = 0; c < CHANNELS; c++)
          if (run_count[c] < runs_expected[c] || run_packets[c] < 1) back = 1'b0;
        if (back || adc_edges >= deadline) break;
        @(negedge clk_pkt);
      end
    end

    // No slip later without lost edges
    wait_adc(3072);
    check_gap_slips();
    note($sformatf("worst periodic context %0.3f periods and worst data stamp %0.3f periods from the reference",
                   worst_load_error, worst_stamp_error));
  endtask
