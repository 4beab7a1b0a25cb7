# Hand-off views of one corner read together in OpenSTA, from the netlist as the next level reads them
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

source flow/scripts/handoff_common.tcl
read_corner_libraries $corner
read_verilog $out/netlist/ddc.v
link_design ddc

read_annotated_spef $out/spef/$corner.spef

# The modes' models share the cell name ddc, so OpenSTA pairs them like corners of one cell and
# warns of every arc that only one of them has
suppress_msg 1111

set block_ports [lsort [lmap port [get_ports *] {get_name $port}]]
foreach mode $::env(HANDOFF_MODES) {
  # Constraints: every object found in the netlist
  set sdc $out/sdc/ddc_${mode}_$corner.sdc
  sta::redirect_string_begin
  set failed [catch {read_sdc -mode $mode $sdc} message]
  set warnings [sta::redirect_string_end]
  if {$failed || $warnings ne ""} {
    error "handoff: $sdc does not read against the netlist: [lindex [split "$warnings$message" \n] 0]"
  }

  # Model: exactly the block's ports, bit by bit. write_timing_model adds the supply ports as
  # plain inputs.
  set library ddc_${mode}_$corner
  read_liberty $out/lib/$library.lib
  set model_ports {}
  foreach port [get_lib_pins $library/ddc/*] {
    if {![$port is_bus] && [get_name $port] ni {VDD VSS}} {
      lappend model_ports [get_name $port]
    }
  }
  if {[lsort $model_ports] ne $block_ports} {
    error "handoff: the ports of $library.lib differ from the netlist's"
  }
  puts "handoff: $mode at $corner, SDC and model agree with the netlist"
}
