# Register clock pin slews of a routed database at the typical corner, on its own extraction
source $::env(SCRIPTS_DIR)/util.tcl
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(ECO_OUT).typical.spef

set ::clock_tree_built 1
read_sdc flow/constraints/ddc_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ECO_OUT).typical.spef

# Sign-off holds every register clock pin to 150 ps at the typical corner. Pins over 135 ps are
# listed for the clock ECO, so that its reroute cannot take a pin that it left over the limit.
set limit 0.135
set listed [open $::env(ECO_OUT).clock_slew w]
set count 0
set worst 0.0
set worst_pin none
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    puts $listed "[get_full_name $pin] [get_full_name [get_nets -of_objects $pin]] [format %.4f $slew]"
    incr count
  }
}
close $listed
utl::report [format "clock_slew: %d register clock pins over %.3f ns at tt, worst %.4f ns at %s" \
  $count $limit $worst $worst_pin]
