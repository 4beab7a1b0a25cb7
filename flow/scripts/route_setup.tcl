# Global routing capacity by layer. met1 is mostly taken by cell pins and rails and met4 carries
# the vertical straps of the grid; the reserve on met1 and met2 spreads the pin access load and
# shortens detailed routing.
set_global_routing_layer_adjustment met1 0.60
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.20
set_global_routing_layer_adjustment met4 0.15

source $::env(FLOW_SCRIPTS)/padding.tcl
