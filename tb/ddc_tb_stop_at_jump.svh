// Channel stopped just before a load that changes W by more than one

  // At R = 32 with three taps a run's packets begin 319 cycles after a load cycle and span the next
  // one. The stop lands in the evaluation period before the jump, less than 2R + 160 cycles into
  // the open packet, so that the channel may finish that packet or drop it. The stops alternate
  // between the channels.
  localparam int STOP_JUMP_EVENTS = 4;
  localparam int STOP_JUMP_OFFSET [STOP_JUMP_EVENTS] = '{487, 420, 530, 455};

  // Sixteen constant segments whose c0 steps by 2R, 3R, 4R and 5R samples in turn
  function automatic void stop_jump_segments(input int bank, input int decim_log2);
    longint c0;
    c0 = JUMP_DELAY;
    for (int s = 0; s < 16; s++) begin
      if (s > 0) c0 += longint'((2 + (s - 1) % 4) << decim_log2) << 32;
      write(ADDRESS_SEGMENT + 128 * bank + 8 * s, c0[31:0]);
      write(ADDRESS_SEGMENT + 128 * bank + 8 * s + 1, c0[63:32]);
      for (int w = 2; w < 8; w++) write(ADDRESS_SEGMENT + 128 * bank + 8 * s + w, 32'h0);
    end
  endfunction

  // Loads are counted from the cycle base as in the W jump test, so the load at 1024k brings the
  // evaluation of U = k - 1, and segment s comes in at k = 4s + 1. A packet of the stopping channel
  // that is sent with samples after the load carries them with no restart to show the new W, so
  // they lie as many output periods from their place by the stamp as W moved.
  task automatic test_stop_at_jump();
    longint r;
    longint span;
    adc_source = SOURCE_RAMP;
    adc_steady = '{1'b0, 1'b0};
    context_record = 1'b1;
    domains_up();
    formula_tables(32767.0);
    formula_bank(1, 0, JUMP_DELAY);
    stop_jump_segments(1, 5);
    formula_registers(5, 3);
    write(ADDRESS_SEGMENT_LENGTH, JUMP_LENGTH_LOG2);
    write(ADDRESS_SEGMENT_COUNT, 16);
    write(ADDRESS_EPOCH, 77);
    write(ADDRESS_CONTEXT_INTERVAL, 0);
    write(ADDRESS_BANK_SELECT, 3);
    stream_base_old = stream_base_new;
    flush_writes();
    time_and_numbering();
    wait_adc(1100);
    start_predicted(3, 2048);
    wait_runs(3);
    r = longint'(1) << effective_decim_log2();
    span = (effective_taps() + 7) * r - 1;
    for (int c = 0; c < CHANNELS; c++) begin
      recorded_words[c].delete();
      recorded_first[c].delete();
    end
    data_record = 1'b1;

    for (int e = 0; e < STOP_JUMP_EVENTS; e++) begin
      longint load;
      longint start;
      longint stop;
      longint first;
      longint unsigned index;
      longint old_whole;
      longint new_whole;
      bit clear;
      int c;
      int other;
      int mark;
      int gap;
      string text;
      c = e % 2;
      other = 1 - c;
      load = cycle_base + 1024 * (4 * e + 5);
      start = load - 1024;

      // Stop in the period of the jump's evaluation
      while (adc_edges < start + 16) @(posedge clk_adc);
      index = evaluation_index(start, clear);
      old_whole = whole_delay(index - 1);
      new_whole = whole_delay(index);
      while (adc_edges < start + STOP_JUMP_OFFSET[e] - 8) @(posedge clk_adc);
      mark = recorded_first[c].size();
      write(ADDRESS_RUN, shadow_run & ~(1 << c));
      flush_writes();
      stop = control_last_edge;
      first = run_first_n[c] + PACKET_SAMPLES * r * ((stop - run_first_n[c]) / (PACKET_SAMPLES * r));
      text = $sformatf("RUN = %0d at edge %0d, %0d cycles after the load cycle whose evaluation took W from %0d to %0d at the load at edge %0d",
                       shadow_run, stop, stop - start, old_whole, new_whole, load);
      note(text);
      check("stop_at_jump_placed",
            clear && new_whole - old_whole > 1 && run_count[c] == runs_expected[c] && stop - first >= 64
            && stop - first < 2 * r + 160 && first + (PACKET_SAMPLES - 1) * r > load + 64,
            $sformatf("channel %0d: U = %0d (clear of a step %0d), W from %0d to %0d, open packet from edge %0d, stop at edge %0d, load at edge %0d",
                      c, index, clear, old_whole, new_whole, first, stop, load));
      note_stop(1 << c, STOP_GATE, stop);

      // The running channel restarts at the jump, the stopping one once it is started again
      runs_expected[other] += 1;
      expect_first_n[other] = load + span;
      while (adc_edges < load + 600) @(posedge clk_adc);
      start_channels(1 << c);
      expect_first_n[c] = load + 1024 + span;
      wait_runs(3, 1);

      // Packets of the stopping channel sent since the stop, and the count over them
      gap = -1;
      for (int k = mark; k < recorded_first[c].size(); k++) begin
        logic [31:0] header;
        longint packet_first;
        packet_first = recorded_first[c][k];
        header = recorded_words[c][DATA_WORDS * k];
        if (packet_first >= 0 && packet_first < load) begin
          int after;
          after = int'((load - packet_first + r - 1) / r);
          check("stopping_channel_samples_at_stamp", after >= PACKET_SAMPLES,
                $sformatf("channel %0d sent and counted (count %0d) its data packet stamped %0d s %0d ps after %0s: samples %0d to 31 come after the load, so they lie %0d output periods from where the stamp places them, with no drop, repeat or restart",
                          c, header[19:16], recorded_words[c][DATA_WORDS * k + 2],
                          longint'({recorded_words[c][DATA_WORDS * k + 3], recorded_words[c][DATA_WORDS * k + 4]}), text,
                          after, new_whole - old_whole));
        end
        if (packet_first >= load && gap < 0 && k > 0) begin
          gap = (int'(header[19:16]) - int'(recorded_words[c][DATA_WORDS * (k - 1)][19:16]) - 1) & 15;
          check("stopping_channel_discards_uncounted", gap == 0,
                $sformatf("channel %0d data count steps from %0d to %0d over its stop, %0s", c,
                          recorded_words[c][DATA_WORDS * (k - 1)][19:16], header[19:16], text));
        end
      end
      check("stopping_channel_discards_uncounted", gap >= 0,
            $sformatf("channel %0d sent no data packet of its new run after %0s", c, text));
    end

    data_record = 1'b0;
    for (int c = 0; c < CHANNELS; c++)
      check("restarts_seen", run_count[c] == runs_expected[c],
            $sformatf("channel %0d started %0d runs, expected %0d", c, run_count[c], runs_expected[c]));
  endtask
