# Coquimbo-DDC constraints shared by the flow and the sign-off modes (ddc_mode: flow, func or shift)

set functional_clocks [expr {$ddc_mode ne "shift"}]
set scan_clock [expr {$ddc_mode ne "func"}]
source flow/constraints/ddc_scan_chains.tcl

# Clocks
if {$functional_clocks} {
  create_clock -name clk_adc -period 12.207 [get_ports clk_adc]
  create_clock -name clk_pkt -period 13.333 [get_ports clk_pkt]
  create_clock -name clk_ref -period 100.0 [get_ports clk_ref]
  set_clock_uncertainty -setup 0.36621 [get_clocks clk_adc]
  set_clock_uncertainty -setup 0.400 [get_clocks clk_pkt]
  set_clock_uncertainty -setup 3.0 [get_clocks clk_ref]
}
if {$scan_clock} {
  create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
  set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

if {$ddc_mode eq "flow"} {
  # clk_scan and the functional clocks meet only at the domain root muxes, whose select is
  # test_mode, so no path is launched by one and captured by the other.
  set_clock_groups -logically_exclusive -group [get_clocks clk_scan] \
    -group [get_clocks {clk_adc clk_pkt clk_ref}]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode
if {$ddc_mode eq "func"} {
  # Mission mode: the domain root muxes pass the functional clocks and every scan flop takes D
  set_case_analysis 0 [get_ports test_mode]
  # Mission mode: scan shifting is off
  set_case_analysis 0 [get_ports scan_en]
}
if {$ddc_mode eq "shift"} {
  # Shift mode: the domain root muxes pass clk_scan and the reset synchronisers are bypassed
  set_case_analysis 1 [get_ports test_mode]
  # Shift mode: every scan flop takes SCD and the root clock gates are held open
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers, loads and limits
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

source /opt/signoff/sdc.tcl

set adc_inputs [get_ports {adc_i[*] adc_q[*]}]
set stream_inputs [get_ports {m_axis_tready s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
set monitor_inputs [get_ports {mon_in[*]}]
set monitor_outputs [get_ports {mon_out[*]}]
set reference_inputs [get_ports ref_pps]

if {$functional_clocks} {
  # ADC interface
  set outside [at_mean_arrival clk_adc]
  set_input_delay {*}$outside -min 0.4 $adc_inputs
  set_input_delay {*}$outside -max 5.5 $adc_inputs

  # Packet streams and monitor bus
  set outside [at_mean_arrival clk_pkt]
  set_input_delay {*}$outside -min 0.0 $stream_inputs
  set_input_delay {*}$outside -max 5.3 $stream_inputs
  set_output_delay {*}$outside -min 0.0 $stream_outputs
  set_output_delay {*}$outside -max 5.3 $stream_outputs
  set_input_delay {*}$outside -min 0.0 $monitor_inputs
  set_input_delay {*}$outside -max 7.3 $monitor_inputs
  set_output_delay {*}$outside -min 0.0 $monitor_outputs
  set_output_delay {*}$outside -max 7.3 $monitor_outputs

  # Station reference
  set outside [at_mean_arrival clk_ref]
  set_input_delay {*}$outside -min 0.0 $reference_inputs
  set_input_delay {*}$outside -max 40.0 $reference_inputs
}

# Scan ports
if {$scan_clock} {
  set outside [at_mean_arrival clk_scan]
  set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
  set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*]}]
  set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
  if {$ddc_mode eq "flow"} {
    set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
    set_input_delay {*}$outside -max 10.0 [get_ports scan_en]
  }
}
if {$ddc_mode eq "func"} {
  # Each chain sits in one domain, so its ports are timed against that domain's clock
  for {set index 0} {$index < [llength $scan_chain_clocks]} {incr index} {
    set outside [at_mean_arrival [lindex $scan_chain_clocks $index]]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$index\]"]
    set_input_delay {*}$outside -max 2.0 [get_ports "scan_in\[$index\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$index\]"]
    set_output_delay {*}$outside -max 2.0 [get_ports "scan_out\[$index\]"]
  }
}

if {$ddc_mode eq "shift"} {
  # Every other port toggles with the shifted data, so it is timed against clk_scan too
  set outside [at_mean_arrival clk_scan]
  set shift_inputs [concat $adc_inputs $stream_inputs $monitor_inputs $reference_inputs]
  set shift_outputs [concat $stream_outputs $monitor_outputs]
  set_input_delay {*}$outside -min 0.0 $shift_inputs
  set_input_delay {*}$outside -max 10.0 $shift_inputs
  set_output_delay {*}$outside -min 0.0 $shift_outputs
  set_output_delay {*}$outside -max 10.0 $shift_outputs
}

# Asynchronous resets
if {$functional_clocks} {
  # rst_adc_n is asserted asynchronously and released through the clk_adc reset synchronisers;
  # its path to them is bounded by one clk_adc period.
  set_max_delay -ignore_clock_latency 12.207 -from [get_ports rst_adc_n]
  # rst_adc_n: no hold check on an asynchronous input
  set_false_path -hold -from [get_ports rst_adc_n]
  # rst_pkt_n is released through synchronisers in both clk_pkt and clk_adc, so it is bounded by
  # the shorter period.
  set_max_delay -ignore_clock_latency 12.207 -from [get_ports rst_pkt_n]
  # rst_pkt_n: no hold check on an asynchronous input
  set_false_path -hold -from [get_ports rst_pkt_n]
  # rst_ref_n is released through the clk_ref reset synchroniser, within one clk_ref period
  set_max_delay -ignore_clock_latency 100.0 -from [get_ports rst_ref_n]
  # rst_ref_n: no hold check on an asynchronous input
  set_false_path -hold -from [get_ports rst_ref_n]
} else {
  # Shift mode: the reset ports reach every register through the synchroniser bypass, bounded
  # by one clk_scan period.
  set_max_delay -ignore_clock_latency 40.0 -from [get_ports {rst_adc_n rst_pkt_n rst_ref_n}]
  # Shift mode resets: no hold check on an asynchronous input
  set_false_path -hold -from [get_ports {rst_adc_n rst_pkt_n rst_ref_n}]
}

# Clock domain crossings
if {$functional_clocks} {
  # clk_pkt to clk_adc: configuration words in held registers behind a four-phase handshake, run
  # levels, acknowledges and the FIFO's Gray count. One clk_adc period keeps every Gray bit
  # within a count of the others; the held words would allow more.
  set_max_delay -ignore_clock_latency 12.207 -from [get_clocks clk_pkt] -to [get_clocks clk_adc]
  # clk_pkt to clk_adc: no hold check between unrelated clocks
  set_false_path -hold -from [get_clocks clk_pkt] -to [get_clocks clk_adc]

  # clk_adc to clk_pkt: acknowledges, run levels and the FIFO's Gray count. Bounded by the
  # clk_adc period, which is shorter than the destination's, so that the Gray bits stay
  # within one count.
  set_max_delay -ignore_clock_latency 12.207 -from [get_clocks clk_adc] -to [get_clocks clk_pkt]
  # clk_adc to clk_pkt: no hold check between unrelated clocks
  set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_pkt]

  # clk_ref to clk_adc: the reference time and tick number in held registers qualified by the
  # synchronised Gray tick count, and the loss reset. One clk_adc period.
  set_max_delay -ignore_clock_latency 12.207 -from [get_clocks clk_ref] -to [get_clocks clk_adc]
  # The three bits of the Gray tick count get a quarter period of their own. The sample time is
  # loaded as if the capture came 2.5 clk_adc periods after the clk_ref edge, so the count's
  # delay, with the insertion delays of both trees, must stay well inside half a period. The
  # flow sets it once the tree is built, because the scan replacement after the floorplan drops
  # an exception that names a register.
  if {$ddc_mode ne "flow" || ([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set_max_delay -ignore_clock_latency 3.0 -from [get_cells u_timebase_ref/tick_gray*] -to [get_clocks clk_adc]
  }
  # clk_ref to clk_adc: no hold check between unrelated clocks
  set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_adc]

  # clk_adc to clk_ref: the activity Gray count. Bounded by one clk_adc period rather than the
  # 100 ns of clk_ref, because the count advances on clk_adc.
  set_max_delay -ignore_clock_latency 12.207 -from [get_clocks clk_adc] -to [get_clocks clk_ref]
  # clk_adc to clk_ref: no hold check between unrelated clocks
  set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_ref]

  # clk_ref to clk_pkt: the acknowledge of the PPS seconds, into its synchroniser. One clk_pkt
  # period.
  set_max_delay -ignore_clock_latency 13.333 -from [get_clocks clk_ref] -to [get_clocks clk_pkt]
  # clk_ref to clk_pkt: no hold check between unrelated clocks
  set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_pkt]

  # clk_pkt to clk_ref: the PPS seconds in a held register with a synchronised toggle. The held
  # word would allow a clk_ref period; one clk_pkt period keeps it with its toggle.
  set_max_delay -ignore_clock_latency 13.333 -from [get_clocks clk_pkt] -to [get_clocks clk_ref]
  # clk_pkt to clk_ref: no hold check between unrelated clocks
  set_false_path -hold -from [get_clocks clk_pkt] -to [get_clocks clk_ref]
}
