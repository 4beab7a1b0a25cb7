# Global routing capacity by layer. met1 is mostly taken by cell pins and rails and met4 carries
# the vertical straps of the grid. A reserve on met1 and met2 spreads pin access, and met3 and met4
# keep most of their tracks for the long nets between the macro rows.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

source $::env(FLOW_SCRIPTS)/padding.tcl
