# Scan flops' data pins under clk_scan, read after the mode's constraints in the flow (from the clock
# tree on) and in the shift sign-off mode.
#
# While scan_en is high a scan flop's next state is SCD alone: the Liberty gives
# (D&!SCE) | (SCD&SCE) for sdfxtp and sdfrtp, and (D&DE&!SCE) | (IQ&!DE&!SCE) | (SCD&SCE) for
# sedfxtp. The kit's hold checks on D and DE carry no condition on SCE, so under clk_scan they
# would time functional paths between domains that nothing captures in shift. Their hold checks
# are cut for clk_scan. The scan shift simulation shifts every chain correctly while the
# functional logic drives D from three different start states.
set_false_path -hold -from [get_clocks clk_scan] -to [get_pins -hierarchical {*/D */DE}]
