# Scan flops' data pins under clk_scan, read after the mode's constraints in the flow (from the clock
# tree on) and in the shift sign-off mode.
#
# While scan_en is high a scan flop's next state is SCD alone: the Liberty gives
# (D&!SCE) | (SCD&SCE) for sdfxtp and sdfrtp, and (D&DE&!SCE) | (IQ&!DE&!SCE) | (SCD&SCE) for
# sedfxtp. The kit's hold checks on D and DE carry no condition on SCE, so under clk_scan they
# would time functional paths between domains that nothing captures in shift. The scan shift
# simulation shifts every chain correctly while the functional logic drives D from three
# different start states.
set scan_data_pins {}
foreach pin [all_registers -data_pins] {
  if {[regexp {/(D|DE)$} [get_full_name $pin]]} {
    lappend scan_data_pins $pin
  }
}

if {[llength [get_clocks -quiet clk_adc]]} {
  # Flow: clk_scan stands beside the functional clocks, so the cut names it as the launch clock
  set_false_path -hold -from [get_clocks clk_scan] -to $scan_data_pins
} else {
  # Shift mode: only register-launched paths are cut, and the inputs keep their hold checks
  set_false_path -hold -from [all_registers -clock_pins] -to $scan_data_pins
}
