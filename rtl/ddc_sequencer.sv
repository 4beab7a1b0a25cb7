// Sequencer: cycle counter, evaluations, loads and channel run control
//
// We count clk_adc cycles from 0 to 1023, derive the output phase and the
// output instants, and start an ephemeris evaluation in every load cycle, once
// after reset and once at every slip. The next load cycle loads a finished
// evaluation into the channels and restarts those that start, those running
// through a slip, a change of R or of the tap count, or a jump of their delay.
// Every pulse that belongs to a load cycle is registered at the edge that
// begins it, so the channel clock gate is already open for the edge that ends
// the load cycle.
module ddc_sequencer
  import ddc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    config_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // A change of R is seen on the copy itself, so the reload pulse is not needed
  input  logic                    config_updated,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]              mirror_decim_log2,
  input  logic [7:0]              mirror_fir_taps,
  input  logic                    mirror_coefficient_bank,
  input  logic                    time_valid,
  input  logic                    slip,
  input  logic                    evaluation_done,
  input  logic [NUM_CHANNELS-1:0] run_level,
  input  logic [NUM_CHANNELS-1:0] packet_busy,
  input  logic [NUM_CHANNELS-1:0] restart_request,
  output logic [9:0]              cycle_count,
  output logic [7:0]              phase,
  output logic                    load,
  output logic                    evaluate,
  output logic [NUM_CHANNELS-1:0] channel_restart,
  output logic [8*NUM_CHANNELS-1:0] run_fir_taps,
  output logic [NUM_CHANNELS-1:0] gate_enable,
  output logic [NUM_CHANNELS-1:0] channel_running,
  output logic [NUM_CHANNELS-1:0] channel_stopping,
  output logic [NUM_CHANNELS-1:0] run_ack,
  output logic                    coefficient_bank_active,
  output logic                    restart_slip,
  output logic                    output_instant,
  output logic [TAG_WIDTH-1:0]    instant_tag,
  output logic                    coefficient_read_enable,
  output logic [7:0]              coefficient_read_address
);

  localparam int NC = NUM_CHANNELS;

  // Run levels from clk_pkt
  logic [NC-1:0] run_level_sync;

  ddc_sync #(
    .WIDTH(NC)
  ) u_run_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (run_level),
    .q    (run_level_sync)
  );

  // Cycle counter and output phase
  logic [7:0] phase_mask;
  logic [7:0] phase_next;
  logic       load_cycle_next;

  assign phase_mask = 8'hff >> (4'd8 - mirror_decim_log2);
  assign phase = cycle_count[7:0] & phase_mask;
  assign phase_next = (cycle_count[7:0] + 8'd1) & phase_mask;
  assign output_instant = (phase == phase_mask);
  assign load_cycle_next = (cycle_count == 10'd1023);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      instant_tag <= '0;
    end else begin
      cycle_count <= cycle_count + 10'd1;
      if (output_instant) begin
        instant_tag <= instant_tag + TAG_WIDTH'(1);
      end
    end
  end

  // Coefficient bank. The first copy after reset is taken at once, and every
  // later swap at phase 0. The bank has no reset and holds through a reset of
  // this domain, because clk_pkt judges it only while the copy is valid and a
  // change at reset could reach clk_pkt before the copy's valid falls.
  logic coefficient_bank_taken;
  logic coefficient_bank_load;

  assign coefficient_bank_load = coefficient_bank_taken ? (phase_next == 8'd0) : config_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_bank_taken <= 1'b0;
    end else begin
      coefficient_bank_taken <= config_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (coefficient_bank_load) begin
      coefficient_bank_active <= mirror_coefficient_bank;
    end
  end

  // Coefficient reads cover the largest N of the channels, taken at phase 0
  // and held to the end of the pass. The count of the previous pass enables
  // phase 0 itself, since N is never 0.
  logic [7:0] largest_taps;
  logic [7:0] pass_taps;

  always_comb begin
    largest_taps = run_fir_taps[7:0];
    for (int c = 1; c < NC; c++) begin
      if (run_fir_taps[8*c +: 8] > largest_taps) begin
        largest_taps = run_fir_taps[8*c +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_taps <= 8'd1;
    end else if (phase == 8'd0) begin
      pass_taps <= largest_taps;
    end
  end

  assign coefficient_read_enable = (phase < pass_taps);
  assign coefficient_read_address = {coefficient_bank_active, phase[6:0]};

  // Evaluation requests. Every load cycle wants one, reset wants the first
  // and a slip an extra one at once. The ephemeris starts again at every
  // evaluate pulse, so a new request never waits for a running evaluation.
  logic evaluation_pending;
  logic evaluation_wanted;
  logic evaluation_start;
  logic evaluation_discard;
  logic evaluation_ready;
  logic evaluation_good;
  logic load_next;

  assign evaluation_wanted = evaluation_pending | load_cycle_next | slip;
  assign evaluation_start = evaluation_wanted & config_valid & time_valid & ~evaluate;
  assign evaluation_good = evaluation_done & ~evaluation_discard;
  assign load_next = load_cycle_next & (evaluation_ready | evaluation_good);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evaluation_pending <= 1'b1;
      evaluation_discard <= 1'b0;
      evaluation_ready <= 1'b0;
      evaluate <= 1'b0;
      load <= 1'b0;
    end else begin
      evaluate <= evaluation_start;
      load <= load_next;
      evaluation_pending <= evaluation_wanted & ~evaluation_start;

      // A result from before a slip is never loaded
      if (slip) begin
        evaluation_discard <= 1'b1;
      end else if (evaluate) begin
        evaluation_discard <= 1'b0;
      end

      if (slip | load_next) begin
        evaluation_ready <= 1'b0;
      end else if (evaluation_good) begin
        evaluation_ready <= 1'b1;
      end
    end
  end

  // Restart of every running channel after a slip or a change of R or taps
  logic [3:0] decim_log2_seen;
  logic [7:0] fir_taps_seen;
  logic       settings_changed;
  logic       restart_all_pending;

  assign settings_changed = (decim_log2_seen != mirror_decim_log2) | (fir_taps_seen != mirror_fir_taps);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decim_log2_seen <= 4'd4;
      fir_taps_seen <= 8'd1;
      restart_all_pending <= 1'b0;
      restart_slip <= 1'b0;
    end else begin
      decim_log2_seen <= mirror_decim_log2;
      fir_taps_seen <= mirror_fir_taps;

      if (slip | settings_changed) begin
        restart_all_pending <= 1'b1;
      end else if (load_next) begin
        restart_all_pending <= 1'b0;
      end

      // Held through the load cycle, where the packetizer takes it
      if (slip) begin
        restart_slip <= 1'b1;
      end else if (load & ~restart_all_pending) begin
        restart_slip <= 1'b0;
      end
    end
  end

  // Channel run states: stopped, starting, running (gate open), stopping
  logic [NC-1:0] channel_starting;
  logic [NC-1:0] stop_requested;
  logic [NC-1:0] restart_next;

  // A jump of the delay also restarts a stopping channel whose packet is
  // still open, so that packet is discarded and the gate then closes
  always_comb begin
    for (int c = 0; c < NC; c++) begin
      restart_next[c] = load_next & (channel_starting[c]
                        | (gate_enable[c] & ~stop_requested[c] & restart_all_pending)
                        | (gate_enable[c] & restart_request[c] & (~stop_requested[c] | packet_busy[c])));
    end
  end

  // Each channel keeps the N of its restart, and a reload of FIR_TAPS
  // restarts the running channels, so no output mixes two tap counts and the
  // output timing, which follows N, never shifts inside a packet. A reload
  // that lowers R below a channel's N takes effect in the CIC and the output
  // phase at once, while the channel keeps its N until its next restart, or
  // to the end of its packet when it is stopping. A pass of N taps would then
  // outlast the output period and no output would ever leave the FIR, so the
  // channel uses R taps for as long as R is below its N.
  logic [8*NC-1:0] restart_fir_taps;
  logic [8:0]      decimation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_fir_taps <= {NC{8'd1}};
    end else begin
      for (int c = 0; c < NC; c++) begin
        if (restart_next[c]) begin
          restart_fir_taps[8*c +: 8] <= mirror_fir_taps;
        end
      end
    end
  end

  assign decimation = 9'd1 << mirror_decim_log2;

  always_comb begin
    for (int c = 0; c < NC; c++) begin
      if ({1'b0, restart_fir_taps[8*c +: 8]} > decimation) begin
        run_fir_taps[8*c +: 8] = decimation[7:0];
      end else begin
        run_fir_taps[8*c +: 8] = restart_fir_taps[8*c +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_starting <= '0;
      gate_enable <= '0;
      stop_requested <= '0;
      channel_restart <= '0;
    end else begin
      channel_restart <= restart_next;

      for (int c = 0; c < NC; c++) begin
        if (channel_starting[c]) begin
          if (load_next) begin
            channel_starting[c] <= 1'b0;
            gate_enable[c] <= 1'b1;
          end
        end else if (!gate_enable[c]) begin
          if (run_level_sync[c]) begin
            channel_starting[c] <= 1'b1;
          end
        end else if (!stop_requested[c]) begin
          if (!run_level_sync[c]) begin
            stop_requested[c] <= 1'b1;
          end
        end else if (!packet_busy[c]) begin
          // The open packet is complete, so the gate closes
          gate_enable[c] <= 1'b0;
          stop_requested[c] <= 1'b0;
        end
      end
    end
  end

  assign channel_running = gate_enable;
  assign run_ack = gate_enable;

  // No new packet while the gate is closed or a stop or a restart is
  // pending. The channel's last sample can still arrive in the cycle after
  // the gate closes, and a packet opened by it would never be completed.
  assign channel_stopping = ~gate_enable | stop_requested | {NC{restart_all_pending}} | restart_request;

  // Checks, which sample the reset as a plain signal
  /* verilator lint_off SYNCASYNCNET */
  restart_in_load_cycle : assert property (@(posedge clk) disable iff (!rst_n)
    channel_restart == '0 || (load && cycle_count == 10'd0));

  gate_open_at_restart : assert property (@(posedge clk) disable iff (!rst_n)
    (channel_restart & ~gate_enable) == '0);
  /* verilator lint_on SYNCASYNCNET */

endmodule
