// Channels stopping while a reload sets R below their tap count

  // Each case starts from power-up with both channels at R = 32 and N taps. The event lands 422
  // cycles after the first output instant of channel 0's second packet (2,309 cycles after the
  // restart at 20 taps), so 18 samples of that packet are still to come from the FIR at R = 16.
  // N = 17 is the least count above the new R and 32 the largest at the old one. The last case
  // stops both channels with rst_pkt_n, whose reset value of DECIM_LOG2 lowers R.
  localparam int     LOWER_R_CASES = 4;
  localparam int     LOWER_R_TAPS [LOWER_R_CASES] = '{17, 20, 32, 32};
  localparam int     LOWER_R_INTO_PACKET = 422;
  localparam int     LOWER_R_RUN_AFTER = 4096;
  localparam int     LOWER_R_RESTART_WITHIN = 6000;
  localparam longint LOWER_R_DELAY = 64'h0000_0002_8000_0000;

  // Both channels from power-up at R = 32, restarted at a known load cycle
  task automatic lower_r_bring_up(input int taps);
    fresh_start();
    adc_source = SOURCE_RAMP;
    adc_steady = '{1'b0, 1'b0};
    domains_up();
    formula_tables(32767.0);
    formula_bank(1, 0, LOWER_R_DELAY);
    formula_registers(5, taps);
    write(ADDRESS_CONTEXT_INTERVAL, 0);
    write(ADDRESS_BANK_SELECT, 3);
    stream_base_old = stream_base_new;
    flush_writes();
    time_and_numbering();
    wait_adc(1100);
    start_predicted(3, 2048);
    wait_runs(3);
  endtask

  // Edge of the event, checked against the packets and load cycles around it
  function automatic longint lower_r_event_edge(input int taps);
    longint r;
    longint target;
    r = longint'(1) << run_decim_log2[0];
    target = run_first_n[0] + PACKET_SAMPLES * r + LOWER_R_INTO_PACKET;
    check("stop_at_lower_r_placed",
          run_count[0] == 1 && run_count[1] == 1 && run_first_n[1] == run_first_n[0] && adc_edges < target - 24,
          $sformatf("at %0d taps: runs %0d and %0d, first instants %0d and %0d, edge %0d against the event at edge %0d",
                    taps, run_count[0], run_count[1], run_first_n[0], run_first_n[1], adc_edges, target));
    return target;
  endfunction

  // Wait for channel c's new run and a number of its packets, up to an edge
  task automatic lower_r_wait_run(input int mask, input int packets, input longint deadline);
    forever begin
      bit done;
      done = 1'b1;
      for (int c = 0; c < CHANNELS; c++)
        if (mask[c] && (run_count[c] < runs_expected[c] || run_packets[c] < packets)) done = 1'b0;
      if (done || adc_edges >= deadline) break;
      @(negedge clk_pkt);
    end
  endtask

  function automatic string lower_r_run_text(input int c, input int contexts_before, input longint restart);
    if (run_count[c] == runs_expected[c])
      return $sformatf("a new run restarted at edge %0d with %0d data packets (outputs %0s the model), due at edge %0d",
                       run_restart_edge[c], run_packets[c], run_data_ok[c] ? "match" : "differ from", restart);
    return $sformatf("%0d restart contexts and no data packet of a new run, the restart was due at edge %0d",
                     restart_contexts[c] - contexts_before, restart);
  endfunction

  // RUN = 2 and R = 16 in one control packet, then RUN = 3
  task automatic lower_r_stop(input int taps);
    longint r;
    longint new_r;
    longint packet_first;
    longint open_end;
    longint target;
    longint reload;
    longint restart;
    longint run_write;
    longint deadline;
    int contexts_before;
    bit room;
    string text;

    lower_r_bring_up(taps);
    r = longint'(1) << run_decim_log2[0];
    packet_first = run_first_n[0] + PACKET_SAMPLES * r;
    target = lower_r_event_edge(taps);

    while (adc_edges < target - 8) @(posedge clk_adc);
    write(ADDRESS_RUN, 2);
    write(ADDRESS_DECIM_LOG2, 4);
    flush_writes();
    reload = control_last_edge;
    restart = next_load_cycle(reload);
    text = $sformatf("RUN = 2 and R = 16 at edge %0d, %0d cycles after the restart at %0d taps", reload,
                     reload - run_restart_edge[0], taps);
    note($sformatf("%0s, channel 1 restart due at edge %0d", text, restart));
    check("stop_at_lower_r_placed", reload >= target - 16 && reload <= target + 16 && restart - reload > 300,
          $sformatf("%0s, aimed at edge %0d, next load cycle at edge %0d", text, target, restart));

    // Channel 0 stops, channel 1 restarts at R = 16 and 16 taps
    note_stop(1, STOP_GATE, reload);
    unmodelled_from[0] = reload;
    contexts_before = restart_contexts[0];
    note_stop(2, STOP_RELOAD, reload);
    reload_name[1] = "lower_r";
    reload_change[1] = text;
    reload_restart_edge[1] = restart;
    reload_open_fate[1] = open_packet_fate(1, reload, restart, 4, reload_open_first[1], reload_open_last[1],
                                           reload_packets_due[1], room);
    reload_contexts_before[1] = restart_contexts[1];
    reload_restarted[1] = 1'b0;
    expect_first_n[1] = restart + (effective_taps() + 7) * (1 << effective_decim_log2()) - 1;

    // Channel 1's open packet at R = 16
    // Its remaining samples come every 16 cycles with 16 taps, and the last one reaches the packetizer
    // 77 cycles after its instant. That is before the restart, so the packet is due whole even where
    // open_packet_fate, which also allows for the old R, leaves its fate open.
    new_r = longint'(1) << effective_decim_log2();
    open_end = reload + (PACKET_SAMPLES - (reload - reload_open_first[1]) / r - 1) * new_r + 33 + effective_taps() + 28;
    check("stop_at_lower_r_placed", open_end + 8 <= restart,
          $sformatf("channel 1's packet open at %0s ends at edge %0d, the restart is at edge %0d", text, open_end,
                    restart));
    if (reload_open_fate[1] != 1) reload_packets_due[1] += 1;
    reload_open_fate[1] = 1;
    reload_open_last[1] = open_end;

    deadline = restart + (effective_taps() + 7 + PACKET_SAMPLES) * (1 << effective_decim_log2()) + 2048;
    while (adc_edges < deadline && !(reload_restarted[1] && run_packets[1] >= 1)) @(negedge clk_pkt);
    check("lower_r_running_channel_restarts",
          reload_restarted[1] && reload_found_edge[1] == restart && reload_outputs_ok[1],
          $sformatf("channel 1 after %0s: %0s", text, lower_r_run_text(1, reload_contexts_before[1], restart)));

    // A table write is ignored until the acknowledge falls, and the restart is compared with the new table
    while (adc_edges < reload + 2500) @(posedge clk_adc);
    for (int k = 0; k < 256; k++) write(ADDRESS_TABLE + k, table_word(k, 30000.0));
    flush_writes();

    while (adc_edges < reload + LOWER_R_RUN_AFTER - 8) @(posedge clk_adc);
    check("lower_r_stopping_channel_finishes_packet", run_next_n[0] == packet_first + PACKET_SAMPLES * r,
          $sformatf("channel 0 sent %0d data packets of its run by edge %0d, the packet open at %0s began at edge %0d%0s",
                    run_packets[0], adc_edges, text, packet_first,
                    (run_next_n[0] == packet_first) ? " and never came" : ""));
    check("lower_r_stopping_channel_not_restarted",
          run_count[0] < runs_expected[0] && restart_contexts[0] == contexts_before,
          $sformatf("channel 0 sent %0d restart contexts between %0s and edge %0d", restart_contexts[0] - contexts_before,
                    text, adc_edges));
    check("lower_r_running_channel_continues", run_count[1] == runs_expected[1] && run_packets[1] >= 4,
          $sformatf("channel 1 sent %0d data packets of its run at R = 16 by edge %0d", run_packets[1], adc_edges));

    // Channel 0 started again
    start_channels(1);
    run_write = control_last_edge;
    restart = next_load_cycle(run_write);
    check("stop_at_lower_r_placed", restart - run_write > 64 && run_write - restart + 1024 > 64,
          $sformatf("RUN = 3 at edge %0d, next load cycle at edge %0d", run_write, restart));
    expect_first_n[0] = restart + (effective_taps() + 7) * (1 << effective_decim_log2()) - 1;
    lower_r_wait_run(1, 2, run_write + LOWER_R_RESTART_WITHIN);
    check("lower_r_stopped_channel_starts_again",
          run_count[0] == runs_expected[0] && run_packets[0] >= 2 && run_restart_edge[0] == restart && run_data_ok[0],
          $sformatf("channel 0 stopped by %0s and started again by RUN = 3 at edge %0d sent, within %0d cycles, %0s",
                    text, run_write, LOWER_R_RESTART_WITHIN, lower_r_run_text(0, contexts_before, restart)));
  endtask

  // rst_pkt_n over running channels, then both started again at R = 16
  task automatic lower_r_pkt_reset(input int taps);
    longint target;
    longint reset_edge;
    longint run_write;
    longint restart;
    int sent_before [CHANNELS];
    int contexts_before [CHANNELS];
    string text;

    lower_r_bring_up(taps);
    target = lower_r_event_edge(taps);

    while (adc_edges < target) @(posedge clk_adc);
    for (int c = 0; c < CHANNELS; c++) begin
      sent_before[c] = data_packets_total[c] + context_packets_total[c];
      contexts_before[c] = restart_contexts[c];
    end
    assert_pkt(9);
    reset_edge = adc_edges;
    text = $sformatf("rst_pkt_n for 9 clk_pkt cycles up to edge %0d, at %0d taps", reset_edge, taps);
    note(text);
    shadow_reset();
    stream_base_old = stream_base_new;
    stream_base_new = '0;
    for (int c = 0; c < CHANNELS; c++) runs_expected[c] += 1;
    write(ADDRESS_BANK_SELECT, 3);
    write(ADDRESS_DECIM_LOG2, 4);
    write(ADDRESS_FIR_TAPS, 16);
    flush_writes();

    while (adc_edges < control_last_edge + LOWER_R_RUN_AFTER - 8) @(posedge clk_adc);
    for (int c = 0; c < CHANNELS; c++)
      check("lower_r_pkt_reset_discards_open_packet",
            data_packets_total[c] + context_packets_total[c] + held_words[c].size() / DATA_WORDS == sent_before[c],
            $sformatf("channel %0d sent %0d packets between %0s and edge %0d", c,
                      data_packets_total[c] + context_packets_total[c] + held_words[c].size() / DATA_WORDS
                      - sent_before[c], text, adc_edges));

    write(ADDRESS_RUN, 3);
    flush_writes();
    run_write = control_last_edge;
    restart = next_load_cycle(run_write);
    check("stop_at_lower_r_placed", restart - run_write > 64 && run_write - restart + 1024 > 64,
          $sformatf("RUN = 3 at edge %0d, next load cycle at edge %0d", run_write, restart));
    for (int c = 0; c < CHANNELS; c++) expect_first_n[c] = restart + (effective_taps() + 7) * (1 << effective_decim_log2()) - 1;
    lower_r_wait_run(3, 2, run_write + LOWER_R_RESTART_WITHIN);
    for (int c = 0; c < CHANNELS; c++)
      check("lower_r_pkt_reset_channels_start_again",
            run_count[c] == runs_expected[c] && run_packets[c] >= 2 && run_restart_edge[c] == restart
            && run_data_ok[c],
            $sformatf("channel %0d stopped by %0s and started again by RUN = 3 at edge %0d sent, within %0d cycles, %0s", c,
                      text, run_write, LOWER_R_RESTART_WITHIN, lower_r_run_text(c, contexts_before[c], restart)));
  endtask

  task automatic test_stop_at_lower_r();
    for (int e = 0; e < LOWER_R_CASES - 1; e++) lower_r_stop(LOWER_R_TAPS[e]);
    lower_r_pkt_reset(LOWER_R_TAPS[LOWER_R_CASES - 1]);
  endtask
