`timescale 1ns/1ps
// Scan shift of every chain of the ddc gate netlist
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam int REPORTED_ERRORS = 5;

  logic              clk_scan = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift mode: test mode and scan enable on, reset ports released, mission inputs low. These
  // are variables that never change rather than constants on the ports, because Verilator
  // takes twice as long to build the netlist with constant ports.
  logic test_mode = 1'b1, scan_en = 1'b1;
  logic rst_adc_n = 1'b1, rst_pkt_n = 1'b1, rst_ref_n = 1'b1;
  logic clk_adc = 1'b0, clk_pkt = 1'b0, clk_ref = 1'b0, ref_pps = 1'b0;
  logic [31:0] adc_i = '0, adc_q = '0, s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0, s_axis_tlast = 1'b0, m_axis_tready = 1'b0;
  logic [143:0] mon_in = '0;
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid, m_axis_tlast, s_axis_tready;
  logic [143:0] mon_out;

  ddc dut (.*);

  // Chain lengths and polarity from the database trace
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int polarity;
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain])
          || length[chain] < 1) begin
        $fatal(1, "scan_shift: no length for chain %0d (+scan_length_%0d)", chain, chain);
      end
      polarity = 0;
      void'($value$plusargs($sformatf("scan_inverted_%0d=%%d", chain), polarity));
      inverted[chain] = polarity != 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // Flush pattern: one xorshift32 sequence per chain, each from its own seed
  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // The bench drives the scan clock itself, so that each sample is taken with the clock low
  // after exactly `cycle` rising edges. By then the bit driven before edge cycle - length has
  // passed every flop of the chain.
  int   checked [CHAINS];
  int   errors [CHAINS];
  logic [31:0] state [CHAINS];
  bit   sent [CHAINS][$];

  initial begin
    int cycles;
    int failures;
    #(SCAN_PERIOD_NS / 2);
    cycles = 2 * longest + 32;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = sent[chain][cycle - length[chain]] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= REPORTED_ERRORS) begin
              $display("scan_shift: chain %0d bit %0d after %0d clocks: got %b, expected %b",
                       chain, cycle - length[chain], cycle, scan_out[chain], expected);
            end
          end
        end
        if (cycle < cycles) begin
          sent[chain].push_back(state[chain][0]);
          scan_in[chain] = state[chain][0];
          state[chain] = xorshift(state[chain]);
        end
      end
      if (cycle < cycles) begin
        #(SCAN_PERIOD_NS / 2) clk_scan = 1'b1;
        #(SCAN_PERIOD_NS / 2) clk_scan = 1'b0;
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d  length %0d  checked %0d  errors %0d", chain, length[chain],
               checked[chain], errors[chain]);
      if (errors[chain] != 0) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("scan_shift: PASS, %0d clocks", cycles);
    end else begin
      $fatal(1, "scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
