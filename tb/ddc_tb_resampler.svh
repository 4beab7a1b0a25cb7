// Resampler tests: jumps of the whole delay W, and repeat and drop timing

  localparam int      JUMP_LENGTH_LOG2 = 2;
  localparam longint  JUMP_DELAY = 64'h0000_0002_8000_0000;
  localparam longint  EDGE_MARGIN_PS = 100_000;

  // Evaluation index U of the evaluation that starts at a past edge
  // Clear says that the edge is more than 100 ns from a 12.5 us step of the reference time, so that
  // the sample time cannot put the evaluation on the other side of it.
  function automatic longint unsigned evaluation_index(input longint start_edge, output bit clear);
    longint offset_ps;
    longint phase_ps;
    offset_ps = edge_time_ps[start_edge] - epoch_zero_ps[current_seconds];
    phase_ps = offset_ps % EVALUATION_PS;
    clear = offset_ps > 0 && phase_ps > EDGE_MARGIN_PS && phase_ps < EVALUATION_PS - EDGE_MARGIN_PS;
    if (current_seconds < shadow_epoch) return 0;
    return (current_seconds - shadow_epoch) * 80000 + offset_ps / EVALUATION_PS;
  endfunction

  function automatic longint whole_delay(input longint unsigned index);
    longint delay;
    longint delay_fs;
    longint frequency;
    longint rate;
    longint hertz;
    ephemeris_at(0, index, delay, delay_fs, frequency, rate, hertz);
    return delay >>> (32 + effective_decim_log2());
  endfunction

  // Sixteen segments that do not meet
  // Every segment holds its delay (c1 = c2 = c3 = 0) and c0 steps up by 2R, 3R, 4R and 5R samples in
  // turn, so W jumps by 2 to 5 at each join while mu stays as in segment 0.
  function automatic void jump_segments(input int bank);
    longint c0;
    c0 = JUMP_DELAY;
    for (int s = 0; s < 16; s++) begin
      if (s > 0) c0 += longint'(16 * (2 + (s - 1) % 4)) << 32;
      write(ADDRESS_SEGMENT + 128 * bank + 8 * s, c0[31:0]);
      write(ADDRESS_SEGMENT + 128 * bank + 8 * s + 1, c0[63:32]);
      for (int w = 2; w < 8; w++) write(ADDRESS_SEGMENT + 128 * bank + 8 * s + w, 32'h0);
    end
  endfunction

  // Restart context of a run, found by its stamp
  function automatic void check_jump_context(input int c, input longint first, input longint unsigned index);
    longint delay;
    longint delay_fs;
    longint frequency;
    longint rate;
    longint hertz;
    int found;
    ephemeris_at(c, index, delay, delay_fs, frequency, rate, hertz);
    found = -1;
    foreach (recorded_edge[c][k])
      if (recorded_edge[c][k] - first <= 3 && first - recorded_edge[c][k] <= 3) found = k;
    check("delay_jump_restart_context", found >= 0,
          $sformatf("channel %0d: no context packet stamped for the first instant at edge %0d", c, first));
    if (found < 0) return;
    check("delay_jump_restart_context", recorded_delay[c][found] == delay_fs && recorded_hertz[c][found] == hertz,
          $sformatf("channel %0d restart context at edge %0d: %016x %016x, expected %016x %016x for U = %0d", c,
                    first, recorded_hertz[c][found], recorded_delay[c][found], hertz, delay_fs, index));
  endfunction

  // Restart of both channels at a load that changes W by more than one
  // The packet open at the load has outputs after it, so it must not come. A packet that ends
  // within the channel's latency (2R + 160 cycles) before the load may be cut or sent.
  task automatic delay_jump_restart(input longint load, input longint unsigned index, input longint old_whole,
                                    input longint new_whole, input string cause);
    longint r;
    longint first;
    longint deadline;
    longint margin;
    longint old_first [CHANNELS];
    longint next_seen [CHANNELS];
    int runs_before [CHANNELS];
    int contexts_before [CHANNELS];
    r = longint'(1) << effective_decim_log2();
    first = load + (effective_taps() + 7) * r - 1;
    margin = 2 * r + 160;
    note($sformatf("%0s takes W from %0d to %0d at the load at edge %0d, first instant of the new run due at edge %0d",
                   cause, old_whole, new_whole, load, first));
    for (int c = 0; c < CHANNELS; c++) begin
      runs_before[c] = run_count[c];
      contexts_before[c] = restart_contexts[c];
      old_first[c] = run_first_n[c];
      next_seen[c] = run_next_n[c];
      runs_expected[c] += 1;
      expect_first_n[c] = first;
    end

    // Wait for the new runs
    deadline = first + PACKET_SAMPLES * r + 600;
    while (adc_edges < deadline) begin
      bit done;
      done = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (run_count[c] == runs_before[c]) begin
          next_seen[c] = run_next_n[c];
          done = 1'b0;
        end
      end
      if (done) break;
      @(negedge clk_pkt);
    end

    for (int c = 0; c < CHANNELS; c++) begin
      longint finished;
      longint cut;
      check("delay_jump_restarts_channel", run_count[c] > runs_before[c],
            $sformatf("channel %0d went on through the load at edge %0d, where %0s took W from %0d to %0d: %0d restart contexts, no new run by edge %0d",
                      c, load, cause, old_whole, new_whole, restart_contexts[c] - contexts_before[c], deadline));
      if (run_count[c] == runs_before[c]) continue;
      check("delay_jump_one_restart_context", restart_contexts[c] == contexts_before[c] + 1,
            $sformatf("channel %0d sent %0d restart contexts for the load at edge %0d", c,
                      restart_contexts[c] - contexts_before[c], load));
      check_jump_context(c, first, index);

      // Old run's last packets
      finished = old_first[c];
      while (finished + (PACKET_SAMPLES - 1) * r + margin <= load) finished += PACKET_SAMPLES * r;
      cut = old_first[c];
      while (cut + (PACKET_SAMPLES - 1) * r <= load + 16) cut += PACKET_SAMPLES * r;
      check("delay_jump_keeps_complete_packets", next_seen[c] >= finished,
            $sformatf("channel %0d old run ended before its packet from edge %0d, which is complete before the load at edge %0d",
                      c, next_seen[c], load));
      check("delay_jump_discards_open_packet", next_seen[c] <= cut,
            $sformatf("channel %0d old run sent its packet from edge %0d, open at the load at edge %0d", c,
                      cut, load));
    end
  endtask

  // W jumps at joins of segments and at writes of EPHEMERIS_EPOCH
  // Loads are counted from the cycle base, so the load at 1024k brings the evaluation of U = k - 1.
  // The channels start at k = 2 in segment 0, and segments 1 to 3 come in at k = 5, 9 and 13. An
  // epoch one second ahead then gives U = 0 from k = 16, and the epoch put back gives segment 4 at
  // k = 19. Every write lands 300 cycles before the evaluation it must change.
  task automatic test_delay_jump();
    longint unsigned index;
    longint run_whole;
    longint whole;
    bit clear;
    int jumps;
    adc_source = SOURCE_RAMP;
    context_record = 1'b1;
    domains_up();
    formula_tables(32767.0);
    formula_bank(1, 0, JUMP_DELAY);
    jump_segments(1);
    formula_registers(4, 16);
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

    // First run in segment 0
    index = evaluation_index(cycle_base + 1024, clear);
    check("delay_jump_loads_placed", clear && index == 1,
          $sformatf("the evaluation loaded at the start has U = %0d, clear of a step %0d", index, clear));
    for (int c = 0; c < CHANNELS; c++)
      check_jump_context(c, cycle_base + 2048 + (effective_taps() + 7) * (1 << effective_decim_log2()) - 1, index);
    run_whole = whole_delay(index);
    jumps = 0;

    for (int k = 3; k <= 19; k++) begin
      longint load;
      string cause;
      load = cycle_base + 1024 * k;
      cause = "";
      if (k == 16 || k == 19) begin
        while (adc_edges < load - 1024 - 300) @(posedge clk_adc);
        write(ADDRESS_EPOCH, (k == 16) ? 78 : 77);
        flush_writes();
        check("delay_jump_loads_placed", control_last_edge < load - 1024 - 100,
              $sformatf("EPHEMERIS_EPOCH written at edge %0d, the evaluation starts at edge %0d", control_last_edge,
                        load - 1024));
        cause = $sformatf("EPHEMERIS_EPOCH = %0d, ", shadow_epoch);
      end
      while (adc_edges < load - 1024 + 16) @(posedge clk_adc);
      index = evaluation_index(load - 1024, clear);
      check("delay_jump_loads_placed", clear,
            $sformatf("the evaluation loaded at edge %0d starts within %0d ps of a step of U", load, EDGE_MARGIN_PS));
      whole = whole_delay(index);
      if (whole - run_whole > 1 || run_whole - whole > 1) begin
        cause = $sformatf("%0sU = %0d in segment %0d", cause, index,
                          ((index >> JUMP_LENGTH_LOG2) < 15) ? index >> JUMP_LENGTH_LOG2 : 15);
        delay_jump_restart(load, index, run_whole, whole, cause);
        run_whole = whole;
        jumps += 1;
      end
    end

    check("delay_jump_count", jumps == 5, $sformatf("%0d jumps of W, 5 planned", jumps));
    for (int c = 0; c < CHANNELS; c++) begin
      check("restarts_seen", run_count[c] == runs_expected[c],
            $sformatf("channel %0d started %0d runs, expected %0d", c, run_count[c], runs_expected[c]));
      check("delay_jump_no_drop_or_repeat", drop_contexts[c] == 0 && repeat_contexts[c] == 0 && slip_contexts[c] == 0,
            $sformatf("channel %0d sent %0d drop, %0d repeat and %0d slip contexts", c, drop_contexts[c],
                      repeat_contexts[c], slip_contexts[c]));
    end
  endtask

  // Unity-gain low-pass for the tone test
  // Sixteen Hann-windowed sinc taps with the cutoff at 0.2 cycles an output. The middle tap takes
  // up the rounding, so that the taps sum to exactly 32768.
  function automatic void lowpass_bank(input int bank);
    real weight [16];
    real sum;
    int value [16];
    int total;
    sum = 0.0;
    for (int k = 0; k < 16; k++) begin
      real t;
      t = real'(k) - 7.5;
      weight[k] = $sin(6.283185307179586 * 0.2 * t) / (3.141592653589793 * t)
                  * (0.5 - 0.5 * $cos(6.283185307179586 * (real'(k) + 0.5) / 16.0));
      sum += weight[k];
    end
    total = 0;
    for (int k = 0; k < 16; k++) begin
      value[k] = int'(32768.0 * weight[k] / sum);
      total += value[k];
    end
    value[7] += 32768 - total;
    for (int k = 0; k < 16; k++) write(ADDRESS_COEFFICIENT + 128 * bank + k, 32'(value[k]));
  endfunction

  // Delay ramp up and down
  // Segment 0 rises by four samples an evaluation from 2.5 samples, so mu steps by a quarter of an
  // output at each load and W grows by one at every fourth, with mu = 5/32 after the step. Segment 1
  // starts where segment 0 ends and falls at the same rate, so W falls by one at every fourth load.
  localparam int     RAMP_LENGTH_LOG2 = 4;
  localparam longint RAMP_SAMPLES = 4;
  localparam real    STEP_TOLERANCE = 0.05;

  function automatic void ramp_segments(input int bank);
    longint coefficient [2][4];
    coefficient[0] = '{JUMP_DELAY, RAMP_SAMPLES << 32, 0, 0};
    coefficient[1] = '{JUMP_DELAY + ((RAMP_SAMPLES * ((1 << RAMP_LENGTH_LOG2) - 1)) << 32), -(RAMP_SAMPLES << 32), 0, 0};
    for (int s = 0; s < 2; s++) begin
      for (int w = 0; w < 4; w++) begin
        write(ADDRESS_SEGMENT + 128 * bank + 8 * s + 2 * w, coefficient[s][w][31:0]);
        write(ADDRESS_SEGMENT + 128 * bank + 8 * s + 2 * w + 1, coefficient[s][w][63:32]);
      end
    end
  endfunction

  // Phase steps of channel 0 within a window
  function automatic void check_steps(input string name, input int first, input int last, input real low,
                                      input real high);
    for (int k = first; k < last; k++) begin
      check(name, phase_steps[k] >= low && phase_steps[k] <= high,
            $sformatf("output %0d of the run steps by %0.3f rad (then %0.3f), expected %0.3f to %0.3f", k + 1,
                      phase_steps[k], (k + 1 < phase_steps.size()) ? phase_steps[k + 1] : 0.0, low, high));
    end
  endfunction

  // Repeat and drop timing with a tone
  // The tone is 0.05 cycles an output above an NCO at 0 Hz, so the phase steps by 0.314 rad an
  // output. A load that moves the delay by a quarter of an output takes a quarter of that step away
  // on the rise and adds it on the fall. Loads are counted as in the W jump test, and the run
  // starts at U = 1. The tolerance of 0.05 rad is a sixth of an output.
  task automatic test_repeat_timing();
    longint unsigned index;
    longint r;
    bit clear;
    int split;
    int repeats;
    int drops;
    real nominal;
    real fraction;
    adc_source = SOURCE_TONE;
    tone_step[0] = longint'(0.05 / 16.0 * 4294967296.0);
    shifts_allowed = 1'b1;
    domains_up();
    formula_tables(32767.0);
    lowpass_bank(1);
    ramp_segments(1);
    formula_registers(4, 16);
    write(ADDRESS_SEGMENT_LENGTH, RAMP_LENGTH_LOG2);
    write(ADDRESS_SEGMENT_COUNT, 2);
    write(ADDRESS_EPOCH, 77);
    write(ADDRESS_CONTEXT_INTERVAL, 0);
    write(ADDRESS_FREQ_LOW, 0);
    write(ADDRESS_FREQ_HIGH, 0);
    write(ADDRESS_BANK_SELECT, 3);
    stream_base_old = stream_base_new;
    flush_writes();
    time_and_numbering();
    wait_adc(1100);
    data_check[0] = CHECK_NONE;
    phase_log_on = 1'b1;
    start_predicted(1, 2048);
    wait_runs(1);
    index = evaluation_index(cycle_base + 1024, clear);
    check("repeat_timing_loads_placed", clear && index == 1,
          $sformatf("the evaluation loaded at the start has U = %0d, clear of a step %0d", index, clear));

    // Events up to U = 28, whose context comes at the load of U = 29
    repeats = 0;
    drops = 0;
    for (longint unsigned u = 2; u <= 28; u++) begin
      longint step;
      step = whole_delay(u) - whole_delay(u - 1);
      if (step == 1) repeats += 1;
      if (step == -1) drops += 1;
    end

    // Rise ends by the load of U = 16
    r = longint'(1) << effective_decim_log2();
    while (run_next_n[0] < cycle_base + 17 * 1024) @(negedge clk_pkt);
    split = phase_steps.size();
    while (adc_edges < cycle_base + 30 * 1024 + 800) @(posedge clk_adc);

    nominal = 6.283185307179586 * real'(r) * real'(tone_step[0]) / 4294967296.0;
    fraction = real'(RAMP_SAMPLES) / real'(r);
    note($sformatf("%0d phase steps on the rise and %0d on the fall, %0d repeats and %0d drops due", split,
                   phase_steps.size() - split, repeats, drops));
    check_steps("repeat_keeps_output_timing", 0, split, nominal * (1.0 - fraction) - STEP_TOLERANCE,
                nominal + STEP_TOLERANCE);
    check_steps("drop_keeps_output_timing", split, phase_steps.size(), nominal - STEP_TOLERANCE,
                nominal * (1.0 + fraction) + STEP_TOLERANCE);
    check("repeats_and_drops_seen", repeats == 3 && drops == 3 && repeat_contexts[0] == repeats
          && drop_contexts[0] == drops && repeat_outputs[0] == repeats && drop_outputs[0] == drops,
          $sformatf("%0d repeat and %0d drop contexts, %0d and %0d in the stamps, %0d and %0d due",
                    repeat_contexts[0], drop_contexts[0], repeat_outputs[0], drop_outputs[0], repeats, drops));
    check("restarts_seen", run_count[0] == runs_expected[0] && restart_contexts[0] == 1,
          $sformatf("channel 0 started %0d runs and sent %0d restart contexts, expected 1", run_count[0],
                    restart_contexts[0]));
  endtask
