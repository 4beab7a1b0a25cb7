// Compensation FIR after the CIC. Every CIC output is stored in a 256-entry
// circular delay line, and a tap pass for it starts at the next phase 0: tap k
// is read in the cycle after phase k, so that it meets coefficient k as that
// leaves the input register, and one multiply-accumulate per rail runs each
// cycle. Taps stored before the last restart are masked to zero.
module ddc_cfir
  import ddc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  /* verilator lint_off UNUSEDSIGNAL */
  // The phase input already wraps at R, so the decimation is not needed here
  input  logic [3:0]  decim_log2,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]  fir_taps,
  input  logic [7:0]  phase,
  input  logic [15:0] coefficient,
  input  logic        cic_valid,
  input  logic [15:0] cic_i,
  input  logic [15:0] cic_q,
  input  logic [TAG_WIDTH-1:0] cic_tag,
  output logic        fir_valid,
  output logic [15:0] fir_i,
  output logic [15:0] fir_q,
  output logic [TAG_WIDTH-1:0] fir_tag
);

  localparam int ACC_WIDTH = 39;
  localparam int LOW_WIDTH = 20;
  localparam int HIGH_WIDTH = ACC_WIDTH - LOW_WIDTH;
  localparam int PRODUCT_WIDTH = 32;
  localparam logic [LOW_WIDTH-1:0] ROUNDING = LOW_WIDTH'(1 << 14);

  // Delay line writes
  logic [7:0]  write_pointer;
  logic [7:0]  stored_count;
  logic        pass_pending;
  logic [TAG_WIDTH-1:0] pending_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      stored_count <= '0;
    end else if (restart) begin
      stored_count <= '0;
    end else if (cic_valid) begin
      write_pointer <= write_pointer + 8'd1;
      if (!stored_count[7]) begin
        stored_count <= stored_count + 8'd1;
      end
    end
  end

  // Tap pass
  logic       pass_start;
  logic       pass_active;
  logic [6:0] tap_index;
  logic [6:0] last_tap;
  logic [7:0] tap_address;
  logic [7:0] live_taps;
  logic [TAG_WIDTH-1:0] pass_tag;
  logic       tap_first;
  logic       tap_last;
  logic       tap_live;

  assign pass_start = pass_pending && (phase == 8'd0);
  assign tap_first = (tap_index == 7'd0);
  assign tap_last = (tap_index == last_tap);
  assign tap_live = ({1'b0, tap_index} < live_taps);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_pending <= 1'b0;
      pass_active <= 1'b0;
      tap_index <= '0;
    end else if (restart) begin
      pass_pending <= 1'b0;
      pass_active <= 1'b0;
    end else begin
      if (cic_valid) begin
        pass_pending <= 1'b1;
      end else if (pass_start) begin
        pass_pending <= 1'b0;
      end

      if (pass_start) begin
        pass_active <= 1'b1;
        tap_index <= '0;
      end else if (pass_active) begin
        pass_active <= !tap_last;
        tap_index <= tap_index + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cic_valid) begin
      pending_tag <= cic_tag;
    end

    if (pass_start) begin
      last_tap <= 7'(fir_taps - 8'd1);
      tap_address <= write_pointer - 8'd1;
      live_taps <= stored_count;
      pass_tag <= pending_tag;
    end else if (pass_active) begin
      tap_address <= tap_address - 8'd1;
    end
  end

  // Delay line
  logic [31:0] delay_data;

  ddc_sram_256x32 u_delay_line (
    .clk0         (clk),
    .write_enable (cic_valid),
    .write_mask   (4'hf),
    .write_address(write_pointer),
    .write_data   ({cic_i, cic_q}),
    .clk1         (clk),
    .read_enable  (pass_active),
    .read_address (tap_address),
    .read_data    (delay_data)
  );

  // Tap control pipeline, stage n is n cycles behind the read
  logic [6:1] stage_valid;
  logic [5:1] stage_first;
  logic [6:1] stage_last;
  logic [3:1] stage_live;
  logic [TAG_WIDTH-1:0] last_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (restart) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], pass_active};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[4:1], tap_first};
    stage_last <= {stage_last[5:1], tap_last};
    stage_live <= {stage_live[2:1], tap_live};
    if (pass_active && tap_last) begin
      last_tag <= pass_tag;
    end
  end

  // Coefficient input register
  logic signed [15:0] coefficient_reg;

  always_ff @(posedge clk) begin
    coefficient_reg <= coefficient;
  end

  // Partial products (stage 2 to 3), one for each coefficient nibble
  logic signed [15:0] tap_i;
  logic signed [15:0] tap_q;
  logic signed [4:0]  nibble_0;
  logic signed [4:0]  nibble_1;
  logic signed [4:0]  nibble_2;
  logic signed [3:0]  nibble_3;
  logic signed [20:0] partial_0_i;
  logic signed [20:0] partial_1_i;
  logic signed [20:0] partial_2_i;
  logic signed [19:0] partial_3_i;
  logic signed [20:0] partial_0_q;
  logic signed [20:0] partial_1_q;
  logic signed [20:0] partial_2_q;
  logic signed [19:0] partial_3_q;

  assign tap_i = delay_data[31:16];
  assign tap_q = delay_data[15:0];
  assign nibble_0 = {1'b0, coefficient_reg[3:0]};
  assign nibble_1 = {1'b0, coefficient_reg[7:4]};
  assign nibble_2 = {1'b0, coefficient_reg[11:8]};
  assign nibble_3 = coefficient_reg[15:12];

  always_ff @(posedge clk) begin
    partial_0_i <= tap_i * nibble_0;
    partial_1_i <= tap_i * nibble_1;
    partial_2_i <= tap_i * nibble_2;
    partial_3_i <= tap_i * nibble_3;
    partial_0_q <= tap_q * nibble_0;
    partial_1_q <= tap_q * nibble_1;
    partial_2_q <= tap_q * nibble_2;
    partial_3_q <= tap_q * nibble_3;
  end

  // Products (stage 3 to 4), masked taps give zero
  logic signed [PRODUCT_WIDTH-1:0] product_i;
  logic signed [PRODUCT_WIDTH-1:0] product_q;

  always_ff @(posedge clk) begin
    if (stage_live[3]) begin
      product_i <= PRODUCT_WIDTH'(partial_0_i) + (PRODUCT_WIDTH'(partial_1_i) <<< 4)
                   + (PRODUCT_WIDTH'(partial_2_i) <<< 8) + (PRODUCT_WIDTH'(partial_3_i) <<< 12);
      product_q <= PRODUCT_WIDTH'(partial_0_q) + (PRODUCT_WIDTH'(partial_1_q) <<< 4)
                   + (PRODUCT_WIDTH'(partial_2_q) <<< 8) + (PRODUCT_WIDTH'(partial_3_q) <<< 12);
    end else begin
      product_i <= '0;
      product_q <= '0;
    end
  end

  // Accumulators: the lower part at stage 4, the upper part one cycle later.
  // The first tap starts from the rounding constant of the output shift.
  logic [LOW_WIDTH-1:0]  sum_low_i;
  logic [LOW_WIDTH-1:0]  sum_low_q;
  logic                  carry_i;
  logic                  carry_q;
  logic [HIGH_WIDTH-1:0] product_high_i;
  logic [HIGH_WIDTH-1:0] product_high_q;
  logic [LOW_WIDTH-1:0]  low_base_i;
  logic [LOW_WIDTH-1:0]  low_base_q;

  assign low_base_i = stage_first[4] ? ROUNDING : sum_low_i;
  assign low_base_q = stage_first[4] ? ROUNDING : sum_low_q;

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      {carry_i, sum_low_i} <= (LOW_WIDTH + 1)'(low_base_i) + (LOW_WIDTH + 1)'(product_i[LOW_WIDTH-1:0]);
      {carry_q, sum_low_q} <= (LOW_WIDTH + 1)'(low_base_q) + (LOW_WIDTH + 1)'(product_q[LOW_WIDTH-1:0]);
      product_high_i <= HIGH_WIDTH'($signed(product_i[PRODUCT_WIDTH-1:LOW_WIDTH]));
      product_high_q <= HIGH_WIDTH'($signed(product_q[PRODUCT_WIDTH-1:LOW_WIDTH]));
    end
  end

  logic [HIGH_WIDTH-1:0] sum_high_i;
  logic [HIGH_WIDTH-1:0] sum_high_q;
  logic [HIGH_WIDTH-1:0] high_base_i;
  logic [HIGH_WIDTH-1:0] high_base_q;
  logic [LOW_WIDTH-1:15] final_low_i;
  logic [LOW_WIDTH-1:15] final_low_q;

  assign high_base_i = stage_first[5] ? '0 : sum_high_i;
  assign high_base_q = stage_first[5] ? '0 : sum_high_q;

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      sum_high_i <= high_base_i + product_high_i + HIGH_WIDTH'(carry_i);
      sum_high_q <= high_base_q + product_high_q + HIGH_WIDTH'(carry_q);
    end
    if (stage_valid[5] && stage_last[5]) begin
      final_low_i <= sum_low_i[LOW_WIDTH-1:15];
      final_low_q <= sum_low_q[LOW_WIDTH-1:15];
    end
  end

  // Output shift and saturation (stage 6)
  logic signed [23:0] scaled_i;
  logic signed [23:0] scaled_q;
  logic [15:0]        saturated_i;
  logic [15:0]        saturated_q;

  assign scaled_i = {sum_high_i, final_low_i};
  assign scaled_q = {sum_high_q, final_low_q};

  always_comb begin
    saturated_i = scaled_i[15:0];
    if (scaled_i > 24'sd32767) begin
      saturated_i = 16'h7fff;
    end else if (scaled_i < -24'sd32768) begin
      saturated_i = 16'h8000;
    end
  end

  always_comb begin
    saturated_q = scaled_q[15:0];
    if (scaled_q > 24'sd32767) begin
      saturated_q = 16'h7fff;
    end else if (scaled_q < -24'sd32768) begin
      saturated_q = 16'h8000;
    end
  end

  logic output_strobe;

  assign output_strobe = stage_valid[6] && stage_last[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_valid <= 1'b0;
    end else if (restart) begin
      fir_valid <= 1'b0;
    end else begin
      fir_valid <= output_strobe;
    end
  end

  always_ff @(posedge clk) begin
    if (output_strobe) begin
      fir_i <= saturated_i;
      fir_q <= saturated_q;
      fir_tag <= last_tag;
    end
  end

endmodule
