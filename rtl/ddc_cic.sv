// Five-stage CIC decimator for both rails. The integrators are cascaded
// through registers and carry-pipelined as 29 + 29 bits, so the last one
// holds the sample of an output instant five cycles (lower half) and six
// cycles (upper half) after it entered. The ten comb subtractions then run
// one per cycle on one shared subtractor, I and Q alternating, with the comb
// delays in a rotating shift register, followed by the rounding shift and
// saturation of each rail.
module ddc_cic
  import ddc_pkg::*;
#(
  parameter int INSTANT_PHASE = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   restart,
  input  logic [3:0]             decim_log2,
  input  logic [7:0]             phase,
  input  logic [TAG_WIDTH-1:0]   instant_tag,
  input  logic                   mixer_valid,
  input  logic [MIXER_WIDTH-1:0] mixer_i,
  input  logic [MIXER_WIDTH-1:0] mixer_q,
  output logic                   cic_valid,
  output logic [15:0]            cic_i,
  output logic [15:0]            cic_q,
  output logic [TAG_WIDTH-1:0]   cic_tag
);

  localparam int STAGES = 5;
  localparam int LOW_WIDTH = 29;
  localparam int HIGH_WIDTH = CIC_WIDTH - LOW_WIDTH;
  localparam logic [7:0] CAPTURE_PHASE = 8'(INSTANT_PHASE + STAGES);

  // Input, zero until the first sample after the restart
  logic [1:0][LOW_WIDTH-1:0] input_low;
  logic [1:0]                input_sign;

  assign input_low[0] = mixer_valid ? LOW_WIDTH'($signed(mixer_i)) : '0;
  assign input_low[1] = mixer_valid ? LOW_WIDTH'($signed(mixer_q)) : '0;

  always_ff @(posedge clk) begin
    if (restart) begin
      input_sign <= '0;
    end else begin
      input_sign <= {input_low[1][LOW_WIDTH-1], input_low[0][LOW_WIDTH-1]};
    end
  end

  // Integrators, rail 0 is I and rail 1 is Q
  logic [1:0][STAGES-1:0][LOW_WIDTH-1:0]  integrator_low;
  logic [1:0][STAGES-1:0][HIGH_WIDTH-1:0] integrator_high;
  logic [1:0][STAGES-1:0]                 integrator_carry;

  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
      logic [LOW_WIDTH-1:0]  addend_low;
      logic [HIGH_WIDTH-1:0] addend_high;
      logic [LOW_WIDTH:0]    sum_low;

      if (stage == 0) begin : g_first
        assign addend_low = input_low[rail];
        assign addend_high = {HIGH_WIDTH{input_sign[rail]}};
      end else begin : g_next
        assign addend_low = integrator_low[rail][stage-1];
        assign addend_high = integrator_high[rail][stage-1];
      end

      assign sum_low = {1'b0, integrator_low[rail][stage]} + {1'b0, addend_low};

      always_ff @(posedge clk) begin
        if (restart) begin
          integrator_low[rail][stage] <= '0;
          integrator_high[rail][stage] <= '0;
          integrator_carry[rail][stage] <= 1'b0;
        end else begin
          integrator_low[rail][stage] <= sum_low[LOW_WIDTH-1:0];
          integrator_carry[rail][stage] <= sum_low[LOW_WIDTH];
          integrator_high[rail][stage] <= integrator_high[rail][stage] + addend_high
                                          + HIGH_WIDTH'(integrator_carry[rail][stage]);
        end
      end
    end
  end

  // Comb sequence: the instant's sample enters at INSTANT_PHASE, its lower
  // half is captured at CAPTURE_PHASE and its upper half in step 1
  localparam logic [3:0] STEP_IDLE = 4'd0;
  localparam logic [3:0] STEP_HIGH = 4'd1;
  localparam logic [3:0] STEP_COMB_LAST = 4'd11;
  localparam logic [3:0] STEP_SCALE_I = 4'd12;
  localparam logic [3:0] STEP_SCALE_Q = 4'd13;
  localparam logic [3:0] STEP_DONE = 4'd14;

  logic       instant_pending;
  logic [TAG_WIDTH-1:0] pending_tag;
  logic [TAG_WIDTH-1:0] comb_tag;
  logic [3:0] comb_decim_log2;
  logic       capture;
  logic [3:0] step;
  logic       comb_primed;

  assign capture = instant_pending && (phase == CAPTURE_PHASE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      instant_pending <= 1'b0;
      step <= STEP_IDLE;
      comb_primed <= 1'b0;
      cic_valid <= 1'b0;
    end else if (restart) begin
      instant_pending <= 1'b0;
      step <= STEP_IDLE;
      comb_primed <= 1'b0;
      cic_valid <= 1'b0;
    end else begin
      if (mixer_valid && phase == 8'(INSTANT_PHASE)) begin
        instant_pending <= 1'b1;
      end else if (capture) begin
        instant_pending <= 1'b0;
      end

      if (capture) begin
        step <= STEP_HIGH;
      end else if (step == STEP_DONE) begin
        step <= STEP_IDLE;
      end else if (step != STEP_IDLE) begin
        step <= step + 4'd1;
      end

      if (step == STEP_COMB_LAST) begin
        comb_primed <= 1'b1;
      end

      cic_valid <= (step == STEP_DONE);
    end
  end

  // The comb sequence ends before the next instant's capture at R >= 16
  /* verilator lint_off SYNCASYNCNET */
  sequence_done_before_capture : assert property (@(posedge clk) disable iff (!rst_n)
    !capture || step == STEP_IDLE);
  /* verilator lint_on SYNCASYNCNET */

  // The sequencer's tag has moved on by one when the instant's sample enters
  always_ff @(posedge clk) begin
    if (phase == 8'(INSTANT_PHASE)) begin
      pending_tag <= instant_tag - TAG_WIDTH'(1);
    end
    if (capture) begin
      comb_tag <= pending_tag;
      comb_decim_log2 <= decim_log2;
    end
    if (step == STEP_DONE) begin
      cic_tag <= comb_tag;
    end
  end

  // Shared comb subtractor. comb_operand is being combed, comb_waiting holds
  // the other rail, and the delay line's head is the stored input of the
  // current stage and rail. The first output after a restart treats every
  // stored input as zero.
  logic [CIC_WIDTH-1:0]               comb_operand;
  logic [CIC_WIDTH-1:0]               comb_waiting;
  logic [2*STAGES-1:0][CIC_WIDTH-1:0] comb_delay;
  logic [CIC_WIDTH-1:0]               comb_subtrahend;
  logic [CIC_WIDTH-1:0]               comb_difference;
  logic                               comb_step;

  assign comb_step = (step > STEP_HIGH) && (step <= STEP_COMB_LAST);
  assign comb_subtrahend = comb_primed ? comb_delay[0] : '0;
  assign comb_difference = comb_operand - comb_subtrahend;

  always_ff @(posedge clk) begin
    if (capture) begin
      comb_operand[LOW_WIDTH-1:0] <= integrator_low[0][STAGES-1];
      comb_waiting[LOW_WIDTH-1:0] <= integrator_low[1][STAGES-1];
    end else if (step == STEP_HIGH) begin
      comb_operand[CIC_WIDTH-1:LOW_WIDTH] <= integrator_high[0][STAGES-1];
      comb_waiting[CIC_WIDTH-1:LOW_WIDTH] <= integrator_high[1][STAGES-1];
    end else if (comb_step) begin
      comb_operand <= comb_waiting;
      comb_waiting <= comb_difference;
    end else if (step == STEP_SCALE_I) begin
      comb_operand <= comb_waiting;
    end

    if (comb_step) begin
      comb_delay <= {comb_operand, comb_delay[2*STAGES-1:1]};
    end
  end

  // Output scaling: (y + 2^(5L+1)) >>> (5L+2) as (y >>> (5L+1) + 1) >>> 1,
  // with the L of the instant in case a reload changes it meanwhile
  localparam int SCALED_WIDTH = CIC_WIDTH - 5 * DECIM_LOG2_MIN;

  logic signed [CIC_WIDTH-1:0]    comb_value;
  logic signed [SCALED_WIDTH-1:0] scaled_next;
  logic signed [SCALED_WIDTH-1:0] scaled;
  logic signed [SCALED_WIDTH-1:0] rounded;
  logic [15:0]                    saturated;

  assign comb_value = comb_operand;

  always_comb begin
    case (comb_decim_log2)
      4'd4: scaled_next = SCALED_WIDTH'(comb_value >>> 21);
      4'd5: scaled_next = SCALED_WIDTH'(comb_value >>> 26);
      4'd6: scaled_next = SCALED_WIDTH'(comb_value >>> 31);
      4'd7: scaled_next = SCALED_WIDTH'(comb_value >>> 36);
      default: scaled_next = SCALED_WIDTH'(comb_value >>> 41);
    endcase
  end

  assign rounded = (scaled + SCALED_WIDTH'(1)) >>> 1;

  always_comb begin
    if (rounded > SCALED_WIDTH'(32767)) begin
      saturated = 16'h7fff;
    end else if (rounded < -SCALED_WIDTH'(32768)) begin
      saturated = 16'h8000;
    end else begin
      saturated = rounded[15:0];
    end
  end

  always_ff @(posedge clk) begin
    scaled <= scaled_next;
    if (step == STEP_SCALE_Q) begin
      cic_i <= saturated;
    end
    if (step == STEP_DONE) begin
      cic_q <= saturated;
    end
  end

endmodule
