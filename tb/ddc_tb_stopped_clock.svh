// Bank loads and packet publication with clk_adc stopped

  // Idle bank loaded during a loss
  // The channels are stopped and the last swap is long reported back, so the bank that is not
  // selected must take the loads while the clk_adc domain is held in reset. The restart after the
  // loss then runs on the new bank, and its restart contexts carry the new delay. The second pass
  // loads bank 1 the same way, so that a mend cannot simply favour bank 0.
  // c0 = 123,456.789 samples in Q32.32
  localparam longint STOPPED_BANK_DELAY = 64'h0001_e240_c9fb_e76d;

  task automatic stopped_bank_load(input int bank, input int offset, input longint delay);
    int mark;
    note($sformatf("bank %0d loaded and swapped in while clk_adc is lost", bank));
    wait_runs(3, 2);
    stop_channels(3);

    @(negedge clk_adc);
    cycle_base_known = 1'b0;
    adc_stopped = 1'b1;
    #(2000.0);
    mark = failures;
    formula_bank(bank, offset, delay);
    write(ADDRESS_BANK_SELECT, 3 * bank);
    write(ADDRESS_RUN, 3);
    flush_writes();
    #(400.0);
    adc_stopped = 1'b0;

    wait_runs(3, 2);
    for (int c = 0; c < CHANNELS; c++)
      check("stopped_bank_load_taken", failures == mark && run_count[c] == runs_expected[c],
            $sformatf("channel %0d: delay or outputs differ from bank %0d as loaded while clk_adc was lost", c,
                      bank));
  endtask

  task automatic test_stopped_bank_load();
    bring_up_formula(4, 16, 64'h0000_0002_8000_0000, 3);
    stopped_bank_load(0, 1700, STOPPED_BANK_DELAY);
    stopped_bank_load(1, -900, 64'h0000_0003_6000_0000);
  endtask

  // clk_adc stopped around the commit of a data packet
  // Each stop is a loss that falls a given number of cycles after the last output instant of a data
  // packet, taken after the run's first packet has fixed the instants. A packet around the stop may
  // be sent or dropped, but one that is sent must match the model, and one that is not sent must not
  // show in the data count. The last word of a packet reaches the FIFO about 66 + N cycles after its
  // last instant, so the sweep is centred there. Every stop lasts at least 2 us, because m_axis needs
  // about 0.5 us a packet and must have sent both channels' packets before clk_adc returns.
  localparam int PUBLISH_LATENCY = 66;
  localparam int PUBLISH_WINDOW = 3;

  task automatic publish_sweep();
    int center;
    center = PUBLISH_LATENCY + effective_taps();
    for (int offset = center - PUBLISH_WINDOW; offset <= center + PUBLISH_WINDOW; offset++) begin
      longint r;
      longint instant;
      wait_runs(3, 1);
      r = longint'(1) << run_decim_log2[0];
      instant = run_first_n[0] + (PACKET_SAMPLES * (run_packets[0] + 1) - 1) * r;
      while (instant < adc_edges + 8) instant += PACKET_SAMPLES * r;
      while (adc_edges < instant + offset + 1) @(posedge clk_adc);
      note($sformatf("clk_adc stopped after edge %0d, %0d cycles after the last instant of a packet at R = %0d",
                     adc_edges - 1, offset, r));
      note_stop(3, STOP_LOSS, adc_edges - 1);
      cycle_base_known = 1'b0;
      stop_adc_clock(2000.0 + 1000.0 * (offset % 3));
    end
    wait_runs(3, 2);
  endtask

  task automatic test_stop_at_publish();
    int mark;
    bring_up_formula(4, 16, 64'h0000_0002_8000_0000, 3);
    mark = failures;
    publish_sweep();

    // R = 32 and five taps, written during a loss
    @(negedge clk_adc);
    note_stop(3, STOP_LOSS, adc_edges - 1);
    cycle_base_known = 1'b0;
    adc_stopped = 1'b1;
    #(800.0);
    write(ADDRESS_DECIM_LOG2, 5);
    write(ADDRESS_FIR_TAPS, 5);
    flush_writes();
    #(300.0);
    adc_stopped = 1'b0;
    publish_sweep();

    check("stop_at_publish_sends_whole_packets", failures == mark && packets_cut == 0,
          "a data packet sent around a clk_adc stop was wrong, or one not sent was counted");
    for (int c = 0; c < CHANNELS; c++)
      check("restarts_seen", run_count[c] == runs_expected[c],
            $sformatf("channel %0d started %0d runs, expected %0d", c, run_count[c], runs_expected[c]));
  endtask
