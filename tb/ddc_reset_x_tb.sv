`timescale 1ns/1ps
// Four-state reset testbench: control outputs must be known after reset
module ddc_reset_x_tb;

  // Clocks
  localparam real ADC_PERIOD = 12.207;
  localparam real PKT_PERIOD = 13.333;
  localparam real REF_PERIOD = 100.0;
  localparam real SCAN_PERIOD = 40.0;

  // Reset hold in cycles of each reset's own clock, at least twice the minimum
  localparam int PKT_RESET_CYCLES = 16;
  localparam int ADC_RESET_CYCLES = 24;
  localparam int REF_RESET_CYCLES = 8;

  // Check window after the clk_adc domain has reloaded its registers
  localparam int CHECK_CYCLES = 400;
  localparam real RELOAD_TIMEOUT = 6000.0;

  // Ports
  logic         clk_adc = 1'b0;
  logic         clk_pkt = 1'b0;
  logic         clk_ref = 1'b0;
  logic         clk_scan = 1'b0;
  logic         rst_adc_n;
  logic         rst_pkt_n;
  logic         rst_ref_n;
  logic [31:0]  adc_i = '0;
  logic [31:0]  adc_q = '0;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b1;
  logic [31:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic         ref_pps = 1'b0;
  logic [143:0] mon_in = {9{16'ha5c3}};
  logic [143:0] mon_out;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  ddc dut (.*);

  // Free-running clocks at unrelated phases
  initial #1.7 forever #(ADC_PERIOD / 2.0) clk_adc = ~clk_adc;
  initial #4.1 forever #(PKT_PERIOD / 2.0) clk_pkt = ~clk_pkt;
  initial #23.0 forever #(REF_PERIOD / 2.0) clk_ref = ~clk_ref;
  initial #9.5 forever #(SCAN_PERIOD / 2.0) clk_scan = ~clk_scan;

  // Resets
  // Assert with nonblocking assignments, so that every reset process is
  // already waiting and sees the X-to-0 edge at time 0
  initial begin
    rst_adc_n <= 1'b0;
    rst_pkt_n <= 1'b0;
    rst_ref_n <= 1'b0;
  end

  // Each release comes a quarter period after a rising edge, clear of the
  // falling edges on which the outputs are sampled
  initial begin
    repeat (PKT_RESET_CYCLES) @(posedge clk_pkt);
    #(PKT_PERIOD / 4.0) rst_pkt_n = 1'b1;
  end

  initial begin
    repeat (ADC_RESET_CYCLES) @(posedge clk_adc);
    #(ADC_PERIOD / 4.0) rst_adc_n = 1'b1;
  end

  initial begin
    repeat (REF_RESET_CYCLES) @(posedge clk_ref);
    #(REF_PERIOD / 4.0) rst_ref_n = 1'b1;
  end

  always @(posedge rst_pkt_n) $display("event rst_pkt_n released at %0.3f ns", $realtime);
  always @(posedge rst_adc_n) $display("event rst_adc_n released at %0.3f ns", $realtime);
  always @(posedge rst_ref_n) $display("event rst_ref_n released at %0.3f ns", $realtime);

  logic pkt_released;
  logic all_released;

  assign pkt_released = rst_pkt_n === 1'b1;
  assign all_released = pkt_released && rst_adc_n === 1'b1 && rst_ref_n === 1'b1;

  // The clk_adc domain leaves reset only after the loss hold ends, and then
  // reloads its register copy, which takes s_axis_tready low for a few cycles.
  // That dip is the only port-visible sign that the domain is running.
  bit  reload_seen = 1'b0;
  real reload_time;

  initial begin
    wait (all_released);
    wait (s_axis_tready === 1'b1);
    wait (s_axis_tready === 1'b0);
    reload_seen = 1'b1;
    reload_time = $realtime;
  end

  // Output tallies
  // first_known is the cycle from which an output stays known to the end.
  localparam int TVALID = 0;
  localparam int TLAST = 1;
  localparam int TREADY = 2;
  localparam int SCAN = 3;
  localparam int TDATA_VALID = 4;
  localparam int TDATA_IDLE = 5;
  localparam int MONITOR = 6;
  localparam int OUTPUTS = 7;

  string  output_name [OUTPUTS] = '{"m_axis_tvalid", "m_axis_tlast", "s_axis_tready", "scan_out[7:0]",
                                    "m_axis_tdata[31:0]/valid", "m_axis_tdata[31:0]/idle", "mon_out[143:0]"};
  string  output_clock [OUTPUTS] = '{"clk_pkt", "clk_pkt", "clk_pkt", "clk_scan", "clk_pkt", "clk_pkt", "clk_pkt"};
  bit     output_control [OUTPUTS] = '{1, 1, 1, 1, 1, 0, 0};
  int     checked [OUTPUTS];
  int     first_known [OUTPUTS];
  int     unknown_after [OUTPUTS];
  int     unknown_in_reset [OUTPUTS];
  logic [143:0] unknown_bits [OUTPUTS];
  int     not_low_in_reset = 0;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      checked[index] = 0;
      first_known[index] = -1;
      unknown_after[index] = 0;
      unknown_in_reset[index] = 0;
      unknown_bits[index] = '0;
    end
  end

  task automatic tally(input int index, input logic [143:0] value, input int width, input bit released,
                       input int cycle);
    bit unknown;
    unknown = 1'b0;
    for (int position = 0; position < width; position++) begin
      if ($isunknown(value[position])) begin
        unknown = 1'b1;
        unknown_bits[index][position] = 1'b1;
      end
    end
    if (!released) begin
      if (unknown) unknown_in_reset[index]++;
    end else begin
      checked[index]++;
      if (unknown) begin
        unknown_after[index]++;
        first_known[index] = -1;
      end else if (first_known[index] < 0) begin
        first_known[index] = cycle;
      end
    end
  endtask

  // Sample mid-cycle, after the netlist's unit flop delays have settled
  int pkt_cycle = 0;
  int scan_cycle = 0;

  always @(negedge clk_pkt) begin
    if (!pkt_released && (m_axis_tvalid !== 1'b0 || s_axis_tready !== 1'b0)) not_low_in_reset++;
    tally(TVALID, 144'(m_axis_tvalid), 1, pkt_released, pkt_cycle);
    tally(TLAST, 144'(m_axis_tlast), 1, pkt_released, pkt_cycle);
    tally(TREADY, 144'(s_axis_tready), 1, pkt_released, pkt_cycle);
    tally(MONITOR, mon_out, 144, pkt_released, pkt_cycle);
    // AXI4-Stream gives tdata no meaning while tvalid is low, so an X there is
    // reported but does not fail the run
    if (m_axis_tvalid === 1'b1) begin
      tally(TDATA_VALID, 144'(m_axis_tdata), 32, pkt_released, pkt_cycle);
    end else begin
      tally(TDATA_IDLE, 144'(m_axis_tdata), 32, pkt_released, pkt_cycle);
    end
    if (pkt_released) pkt_cycle++;
  end

  // scan_out has no reset, so it counts from the first clk_scan edge
  always @(negedge clk_scan) begin
    tally(SCAN, 144'(scan_out), 8, 1'b1, scan_cycle);
    scan_cycle++;
  end

  // Run length and report
  initial begin
    wait (all_released);
    fork
      wait (reload_seen);
      #(RELOAD_TIMEOUT);
    join_any
    disable fork;
    repeat (CHECK_CYCLES) @(posedge clk_pkt);
    @(negedge clk_pkt);
    #0.001;
    report();
    $finish;
  end

  task automatic report();
    int failures;
    failures = 0;

    if (reload_seen) begin
      $display("event clk_adc reload (s_axis_tready dip) at %0.3f ns", reload_time);
    end else begin
      $display("event clk_adc reload not seen within %0.0f ns of the last release", RELOAD_TIMEOUT);
      failures++;
    end
    if (not_low_in_reset != 0) begin
      $display("event m_axis_tvalid or s_axis_tready not low in %0d cycles of rst_pkt_n", not_low_in_reset);
      failures++;
    end
    $display("event end of checks at %0.3f ns, %0d clk_pkt cycles after rst_pkt_n", $realtime, pkt_cycle);

    // row NAME CLOCK CLASS CHECKED FIRST_KNOWN UNKNOWN_AFTER UNKNOWN_IN_RESET UNKNOWN_BITS
    for (int index = 0; index < OUTPUTS; index++) begin
      bit bad;
      bad = output_control[index] && (unknown_after[index] != 0 || (checked[index] != 0 && first_known[index] < 0));
      if (output_control[index] && index != TDATA_VALID && checked[index] == 0) bad = 1'b1;
      if (bad) failures++;
      $display("row %s %s %s %0d %0d %0d %0d %0d", output_name[index], output_clock[index],
               output_control[index] ? "control" : "information", checked[index], first_known[index],
               unknown_after[index], unknown_in_reset[index], $countones(unknown_bits[index]));
    end

    if (failures == 0) $display("result: pass");
    else $display("result: FAIL (%0d)", failures);
  endtask

endmodule
