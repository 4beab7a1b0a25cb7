# Scan flops' data pins under clk_scan, read after the mode's constraints in the flow (from the clock
# tree on) and in the shift sign-off mode.
#
# While scan_en is high a scan flop's next state is SCD alone: the Liberty gives
# (D&!SCE) | (SCD&SCE) for sdfxtp and sdfrtp, and (D&DE&!SCE) | (IQ&!DE&!SCE) | (SCD&SCE) for
# sedfxtp. The kit's hold checks on D and DE carry no condition on SCE, so under clk_scan they
# would time functional paths between domains that nothing captures in shift. Their hold checks
# are cut for paths launched by a register on clk_scan. Paths from the ports keep theirs. The scan
# shift simulation shifts every chain correctly while the functional logic drives D from three
# different start states.
set scan_data_pins {}
foreach pin [all_registers -data_pins] {
  if {[regexp {/(D|DE)$} [get_full_name $pin]]} {
    lappend scan_data_pins $pin
  }
}
set_false_path -hold -from [get_clocks clk_scan] \
  -through [get_pins -of_objects [all_registers] -filter "direction == output"] -to $scan_data_pins

# The flow's constraints time the functional inputs against the functional clocks alone, so the
# shift mode's budgets are added there too, and the flow repairs those inputs' hold under clk_scan
if {[llength [get_clocks -quiet clk_adc]] && [llength [get_clocks -quiet clk_scan]]} {
  set outside [at_mean_arrival clk_scan]
  set scan_mode_inputs [get_ports {adc_i[*] adc_q[*] m_axis_tready s_axis_tdata[*] s_axis_tvalid s_axis_tlast mon_in[*] ref_pps}]
  set_input_delay {*}$outside -add_delay -min 0.0 $scan_mode_inputs
  set_input_delay {*}$outside -add_delay -max 10.0 $scan_mode_inputs
}
