// One receive channel behind its root clock gate: NCO, mixer, CIC,
// compensation FIR and Farrow resampler. The restart and load pulses come in
// the load cycle, which the first gated edge ends, so the first sample that
// enters is the one of cycle number 0.
module ddc_channel
  import ddc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] adc_sample_i,
  input  logic [15:0] adc_sample_q,
  input  logic        restart,
  input  logic        load,
  input  logic [47:0] load_frequency,
  input  logic [47:0] load_rate,
  input  logic [63:0] load_delay,
  input  logic [3:0]  decim_log2,
  input  logic [7:0]  fir_taps,
  input  logic [7:0]  phase,
  /* verilator lint_off UNUSEDSIGNAL */
  // Every unit here times itself from the output phase
  input  logic [9:0]  cycle_count,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TAG_WIDTH-1:0] instant_tag,
  input  logic [15:0] coefficient,
  input  logic [47:0] frequency_trim,
  input  logic [47:0] phase_trim,
  input  logic        clk_pkt,
  input  logic        sine_write_enable,
  input  logic [7:0]  table_write_address,
  input  logic [31:0] table_write_data,
  output logic        sample_valid,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q,
  output logic [TAG_WIDTH-1:0] sample_tag,
  output logic        sample_deliver,
  output logic        sample_repeat,
  output logic        event_drop,
  output logic        event_repeat,
  output logic        restart_request
);

  // Cycles from a sample at the channel input to its NCO word, and from
  // there to the mixer output. An instant's sample then reaches the CIC at
  // phase NCO_LATENCY + MIXER_LATENCY, because it has phase R - 1 and the
  // ADC port register adds one cycle.
  localparam int NCO_LATENCY = 6;
  localparam int MIXER_LATENCY = 2;

  // NCO
  logic        nco_valid;
  logic [16:0] nco_sin;
  logic [16:0] nco_cos;

  ddc_nco u_nco (
    .clk                (clk),
    .rst_n              (rst_n),
    .restart            (restart),
    .load               (load),
    .load_frequency     (load_frequency),
    .load_rate          (load_rate),
    .frequency_trim     (frequency_trim),
    .phase_trim         (phase_trim),
    .clk_pkt            (clk_pkt),
    .sine_write_enable  (sine_write_enable),
    .table_write_address(table_write_address),
    .table_write_data   (table_write_data),
    .nco_valid          (nco_valid),
    .nco_sin            (nco_sin),
    .nco_cos            (nco_cos)
  );

  // Mixer
  logic                   mixer_valid;
  logic [MIXER_WIDTH-1:0] mixer_i;
  logic [MIXER_WIDTH-1:0] mixer_q;

  ddc_mixer #(
    .SAMPLE_DELAY(NCO_LATENCY)
  ) u_mixer (
    .clk         (clk),
    .rst_n       (rst_n),
    .restart     (restart),
    .adc_sample_i(adc_sample_i),
    .adc_sample_q(adc_sample_q),
    .nco_valid   (nco_valid),
    .nco_sin     (nco_sin),
    .nco_cos     (nco_cos),
    .mixer_valid (mixer_valid),
    .mixer_i     (mixer_i),
    .mixer_q     (mixer_q)
  );

  // CIC
  logic        cic_valid;
  logic [15:0] cic_i;
  logic [15:0] cic_q;
  logic [TAG_WIDTH-1:0] cic_tag;

  ddc_cic #(
    .INSTANT_PHASE(NCO_LATENCY + MIXER_LATENCY)
  ) u_cic (
    .clk        (clk),
    .rst_n      (rst_n),
    .restart    (restart),
    .decim_log2 (decim_log2),
    .phase      (phase),
    .instant_tag(instant_tag),
    .mixer_valid(mixer_valid),
    .mixer_i    (mixer_i),
    .mixer_q    (mixer_q),
    .cic_valid  (cic_valid),
    .cic_i      (cic_i),
    .cic_q      (cic_q),
    .cic_tag    (cic_tag)
  );

  // Compensation FIR
  logic        fir_valid;
  logic [15:0] fir_i;
  logic [15:0] fir_q;
  logic [TAG_WIDTH-1:0] fir_tag;

  ddc_cfir u_cfir (
    .clk        (clk),
    .rst_n      (rst_n),
    .restart    (restart),
    .decim_log2 (decim_log2),
    .fir_taps   (fir_taps),
    .phase      (phase),
    .coefficient(coefficient),
    .cic_valid  (cic_valid),
    .cic_i      (cic_i),
    .cic_q      (cic_q),
    .cic_tag    (cic_tag),
    .fir_valid  (fir_valid),
    .fir_i      (fir_i),
    .fir_q      (fir_q),
    .fir_tag    (fir_tag)
  );

  // Farrow resampler
  ddc_farrow u_farrow (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (restart),
    .load           (load),
    .load_delay     (load_delay),
    .decim_log2     (decim_log2),
    .fir_taps       (fir_taps),
    .fir_valid      (fir_valid),
    .fir_i          (fir_i),
    .fir_q          (fir_q),
    .fir_tag        (fir_tag),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_tag     (sample_tag),
    .sample_deliver (sample_deliver),
    .sample_repeat  (sample_repeat),
    .event_drop     (event_drop),
    .event_repeat   (event_repeat),
    .restart_request(restart_request)
  );

endmodule
