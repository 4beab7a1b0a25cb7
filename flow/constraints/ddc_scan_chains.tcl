# Clock domain of each scan chain, by scan_in/scan_out index
set scan_chain_clocks {clk_adc clk_adc clk_adc clk_adc clk_adc clk_adc clk_pkt clk_ref}
