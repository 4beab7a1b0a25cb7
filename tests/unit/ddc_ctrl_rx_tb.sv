// Control path unit testbench: ddc_ctrl_rx, ddc_config_mirror and the PPS seconds path of ddc_timebase_ref
`timescale 1ns/1ps
module ddc_ctrl_rx_tb;
  import ddc_pkg::*;

  logic clk_pkt = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_ref = 1'b0;
  logic rst_pkt_n = 1'b0;
  logic rst_adc_n = 1'b0;
  logic rst_ref_n = 1'b0;
  always #6.6665 clk_pkt = !clk_pkt;
  always #6.1035 clk_adc = !clk_adc;
  always #50 clk_ref = !clk_ref;

  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;

  logic [3:0]  cfg_decim_log2;
  logic [7:0]  cfg_fir_taps;
  logic        cfg_coefficient_bank;
  logic        cfg_segment_bank;
  logic [4:0]  cfg_segment_length_log2;
  logic [4:0]  cfg_segment_count;
  logic [31:0] cfg_stream_id_base;
  logic [15:0] cfg_context_interval;
  logic [15:0] cfg_loop_control;
  logic [31:0] cfg_ephemeris_epoch;
  logic [48*NUM_CHANNELS-1:0] cfg_freq_offset;
  logic [32*NUM_CHANNELS-1:0] cfg_carrier_factor;
  logic        config_changed;
  logic        config_request;
  logic        config_ack;
  logic [NUM_CHANNELS-1:0] run_level;
  logic [NUM_CHANNELS-1:0] run_ack = '0;
  logic        coefficient_bank_active = 1'b0;
  logic        segment_bank_active = 1'b0;
  logic [7:0]  table_write_address;
  logic [31:0] table_write_data;
  logic [NUM_CHANNELS-1:0] sine_write_enable;
  logic        coefficient_write_enable;
  logic        segment_write_enable;
  logic [31:0] pps_seconds;
  logic        pps_seconds_request;
  logic        pps_seconds_ack;

  logic [3:0]  mirror_decim_log2;
  logic [7:0]  mirror_fir_taps;
  logic        mirror_coefficient_bank;
  logic        mirror_segment_bank;
  logic [4:0]  mirror_segment_length_log2;
  logic [4:0]  mirror_segment_count;
  logic [31:0] mirror_stream_id_base;
  logic [15:0] mirror_context_interval;
  logic [15:0] mirror_loop_control;
  logic [31:0] mirror_ephemeris_epoch;
  logic [48*NUM_CHANNELS-1:0] mirror_freq_offset;
  logic [32*NUM_CHANNELS-1:0] mirror_carrier_factor;
  logic        config_valid;
  logic        config_updated;

  logic        ref_pps = 1'b0;
  logic [31:0] ref_seconds;
  logic [39:0] ref_picoseconds;
  logic [2:0]  ref_tick;
  logic [2:0]  tick_gray;

  ddc_ctrl_rx u_ctrl_rx (
    .clk(clk_pkt), .rst_n(rst_pkt_n), .*
  );

  ddc_config_mirror u_config_mirror (
    .clk(clk_adc), .rst_n(rst_adc_n), .*
  );

  ddc_timebase_ref u_timebase_ref (
    .clk(clk_ref), .rst_n(rst_ref_n), .*
  );

  int passed = 0;
  int failed = 0;
  int updates = 0;
  int seed = 1;

  always @(posedge clk_adc) if (config_updated) updates++;

  // Stalled while the clk_adc side holds its request, and the master held while acknowledged
  int stall_errors = 0;
  int stalled_cycles = 0;
  logic [31:0] held_stream_id;
  always @(negedge clk_pkt) begin
    if (config_ack && s_axis_tready) stall_errors++;
    if (config_ack && !s_axis_tready) stalled_cycles++;
    if (config_ack && cfg_stream_id_base != held_stream_id) stall_errors++;
    held_stream_id = cfg_stream_id_base;
  end

  task automatic expect_result(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // One word on s_axis, with random idle cycles earlier it
  task automatic send_word(input logic [31:0] data, input bit last);
    @(negedge clk_pkt);
    repeat ($urandom_range(0, 2)) @(negedge clk_pkt);
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    while (!s_axis_tready) @(negedge clk_pkt);
    @(negedge clk_pkt);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Command packet with address-data pairs
  task automatic send_packet(input logic [3:0] kind, input logic [31:0] pairs [], input bit odd_address);
    int words;
    words = 4 + pairs.size() + (odd_address ? 1 : 0);
    send_word({kind, 12'h000, 16'(words)}, words == 1);
    send_word(32'h1234_5678, 1'b0);
    send_word(32'h0, 1'b0);
    send_word(32'h9, (words == 4));
    for (int i = 0; i < pairs.size(); i++) begin
      send_word(pairs[i], (i == pairs.size() - 1) && !odd_address);
    end
    if (odd_address) send_word(32'h0000_0007, 1'b1);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] pairs [];
    pairs = new[2];
    pairs[0] = {16'hABCD, address};
    pairs[1] = data;
    send_packet(4'b0110, pairs, 1'b0);
  endtask

  task automatic wait_reload;
    int earlier;
    earlier = updates;
    repeat (200) @(posedge clk_adc);
    while (config_request || config_ack) @(posedge clk_adc);
    repeat (10) @(posedge clk_adc);
  endtask

  // Table write enable seen on the next clk_pkt cycles
  int table_writes;
  logic [7:0] last_table_address;
  logic [31:0] last_table_data;
  logic [2:0] last_enables;
  always @(posedge clk_pkt) begin
    if ((|sine_write_enable) || coefficient_write_enable || segment_write_enable) begin
      table_writes++;
      last_table_address = table_write_address;
      last_table_data = table_write_data;
      last_enables = {segment_write_enable, coefficient_write_enable, sine_write_enable[NUM_CHANNELS-1]};
    end
  end

  task automatic table_write(input logic [15:0] address, input logic [31:0] data, input bit allowed,
                             input string what);
    int earlier;
    earlier = table_writes;
    write(address, data);
    repeat (3) @(posedge clk_pkt);
    expect_result((table_writes - earlier) == (allowed ? 1 : 0)
                  && (!allowed || (last_table_address == address[7:0] && last_table_data == data)), what);
  endtask

  int low_cycles;

  initial begin
    // Packet reset released with clk_adc in reset: ready after exactly 4 cycles
    repeat (10) @(posedge clk_pkt);
    @(negedge clk_pkt);
    rst_pkt_n = 1'b1;
    low_cycles = 0;
    @(posedge clk_pkt);
    while (!s_axis_tready) begin
      low_cycles++;
      @(posedge clk_pkt);
    end
    expect_result(low_cycles == 4, $sformatf("s_axis_tready low for 4 cycles after reset (%0d)", low_cycles));

    // clk_adc comes out of reset and reloads at once
    expect_result(!config_valid, "no valid copy in reset");
    @(negedge clk_adc);
    rst_adc_n = 1'b1;
    rst_ref_n = 1'b1;
    repeat (3) @(posedge clk_adc);
    expect_result(config_request, "reload requested at once after reset");
    wait_reload;
    expect_result(config_valid && updates == 1, $sformatf("first reload done (%0d updates)", updates));
    expect_result(mirror_decim_log2 == 4 && mirror_fir_taps == 1 && mirror_segment_length_log2 == 16
                  && mirror_segment_count == 1, "reset values");

    // Registers and clamps
    write(REG_DECIM_LOG2, 32'hFFFF_FFF2);
    write(REG_FIR_TAPS, 32'd0);
    write(REG_SEGMENT_COUNT, 32'd0);
    wait_reload;
    expect_result(mirror_decim_log2 == 4 && mirror_fir_taps == 1 && mirror_segment_count == 1,
                  "low clamps");
    write(REG_DECIM_LOG2, 32'd9);
    write(REG_FIR_TAPS, 32'd200);
    write(REG_SEGMENT_COUNT, 32'd20);
    wait_reload;
    expect_result(mirror_decim_log2 == 8 && mirror_fir_taps == 128 && mirror_segment_count == 16,
                  "high clamps");
    write(REG_DECIM_LOG2, 32'd5);
    write(REG_FIR_TAPS, 32'd33);
    wait_reload;
    expect_result(mirror_decim_log2 == 5 && mirror_fir_taps == 32, "taps clamp at R = 32");
    write(REG_FIR_TAPS, 32'd31);
    write(REG_DECIM_LOG2, 32'd6);
    write(REG_SEGMENT_LENGTH, 32'hFFFF_FFF3);
    write(REG_SEGMENT_COUNT, 32'd7);
    write(REG_STREAM_ID_BASE, 32'hDEAD_BEEF);
    write(REG_CONTEXT_INTERVAL, 32'h1234_8765);
    write(REG_LOOP_CONTROL, 32'h5555_3A21);
    write(REG_EPHEMERIS_EPOCH, 32'h8765_4321);
    write(REG_BANK_SELECT, 32'h2);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      write(REG_CHANNEL_BASE + 16'(16*c), 32'h1000_0001 + 32'(c));
      write(REG_CHANNEL_BASE + 16'(16*c) + 16'd1, 32'hFFFF_A000 + 32'(c));
      write(REG_CHANNEL_BASE + 16'(16*c) + 16'd2, 32'hC000_0000 + 32'(c));
    end
    wait_reload;
    expect_result(mirror_decim_log2 == 6 && mirror_fir_taps == 31 && mirror_segment_length_log2 == 5'h13
                  && mirror_segment_count == 7 && mirror_stream_id_base == 32'hDEAD_BEEF
                  && mirror_context_interval == 16'h8765 && mirror_loop_control == 16'h3A21
                  && mirror_ephemeris_epoch == 32'h8765_4321 && !mirror_coefficient_bank
                  && mirror_segment_bank, "every shared register");
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      expect_result(mirror_freq_offset[48*c +: 48] == {16'hA000 + 16'(c), 32'h1000_0001 + 32'(c)}
                    && mirror_carrier_factor[32*c +: 32] == 32'hC000_0000 + 32'(c),
                    $sformatf("channel %0d registers", c));
    end

    // Ignored: other packet types, unlisted addresses, an unpaired last address
    begin
      logic [31:0] pairs [];
      int earlier;
      pairs = new[2];
      pairs[0] = {16'h0, REG_STREAM_ID_BASE};
      pairs[1] = 32'h0BAD_0BAD;
      send_packet(4'b0001, pairs, 1'b0);
      pairs[0] = {16'h0, REG_STREAM_ID_BASE};
      pairs[1] = 32'h600D_600D;
      send_packet(4'b0110, pairs, 1'b1);
      wait_reload;
      expect_result(mirror_stream_id_base == 32'h600D_600D, "other packet type and unpaired address ignored");
      earlier = updates;
      write(16'h000B, 32'h1);
      write(16'h0013, 32'h1);
      write(16'h1001, 32'h1);
      wait_reload;
      expect_result(updates == earlier, "unlisted addresses start no reload");
    end

    // Run levels and sine tables
    write(REG_RUN, 32'hFFFF_FFFE);
    repeat (2) @(posedge clk_pkt);
    expect_result(run_level == NUM_CHANNELS'('b10), "run levels");
    table_write(16'h0100 + 16'h0012, 32'hAAAA_0001, 1'b1, "sine write to a stopped channel");
    table_write(16'h0200 + 16'h0034, 32'hAAAA_0002, 1'b0, "sine write to a running channel");
    run_ack = NUM_CHANNELS'('b01);
    write(REG_RUN, 32'h0);
    table_write(16'h0100 + 16'h0056, 32'hAAAA_0003, 1'b0, "sine write while the acknowledge is 1");
    table_write(16'h0200 + 16'h0078, 32'hAAAA_0004, 1'b1, "sine write after the stop");
    run_ack = '0;
    table_write(16'h03FF, 32'hAAAA_0005, NUM_CHANNELS > 2, "sine write beyond the channels");

    // Banks: coefficients selected 0, segments selected 1
    table_write(16'h0400, 32'hBBBB_0001, 1'b0, "coefficient write to the selected bank");
    table_write(16'h0480, 32'hBBBB_0002, 1'b1, "coefficient write to the idle bank");
    coefficient_bank_active = 1'b1;
    table_write(16'h0481, 32'hBBBB_0003, 1'b0, "coefficient write to the active bank");
    coefficient_bank_active = 1'b0;
    table_write(16'h0580, 32'hCCCC_0001, 1'b0, "segment write to the selected bank");
    table_write(16'h0500, 32'hCCCC_0002, 1'b0, "segment write while bank 0 is still active");
    segment_bank_active = 1'b1;
    table_write(16'h0501, 32'hCCCC_0003, 1'b1, "segment write after the swap is reported");
    table_write(16'h0600, 32'hCCCC_0004, 1'b0, "write beyond the tables");

    // PPS seconds: none written steps by one, a written value applies, the later of two wins
    begin
      logic [31:0] earlier;
      @(negedge clk_ref);
      ref_pps = 1'b1;
      @(negedge clk_ref);
      ref_pps = 1'b0;
      @(negedge clk_ref);
      expect_result(ref_seconds == 32'd1 && ref_picoseconds == 40'd100_000, "PPS without a write");
      write(REG_PPS_SECONDS, 32'd1000);
      write(REG_PPS_SECONDS, 32'd2000);
      #1000;
      @(negedge clk_ref);
      ref_pps = 1'b1;
      @(negedge clk_ref);
      ref_pps = 1'b1;
      @(negedge clk_ref);
      ref_pps = 1'b0;
      expect_result(ref_seconds == 32'd2000 && ref_picoseconds == 40'd100_000, "PPS applies the last write");
      repeat (3) @(negedge clk_ref);
      ref_pps = 1'b1;
      @(negedge clk_ref);
      ref_pps = 1'b0;
      @(negedge clk_ref);
      expect_result(ref_seconds == 32'd2001, "written seconds used once");
      expect_result(!pps_seconds_request && !pps_seconds_ack, "PPS handshake idle");
    end

    // A clk_adc reset reloads the copy; a packet reset sends the reset values over
    @(negedge clk_adc);
    rst_adc_n = 1'b0;
    repeat (10) @(posedge clk_adc);
    expect_result(!config_valid && mirror_decim_log2 == 4, "clk_adc reset clears the copy");
    @(negedge clk_adc);
    rst_adc_n = 1'b1;
    wait_reload;
    expect_result(config_valid && mirror_decim_log2 == 6 && mirror_stream_id_base == 32'h600D_600D,
                  "copy reloaded after a clk_adc reset");
    @(negedge clk_pkt);
    rst_pkt_n = 1'b0;
    repeat (10) @(posedge clk_pkt);
    @(negedge clk_pkt);
    rst_pkt_n = 1'b1;
    wait_reload;
    expect_result(mirror_decim_log2 == 4 && mirror_stream_id_base == 0 && run_level == 0,
                  "packet reset reaches the copy");

    expect_result(stall_errors == 0 && stalled_cycles > 20,
                  $sformatf("ready low and registers held during reloads (%0d errors, %0d cycles)",
                            stall_errors, stalled_cycles));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
