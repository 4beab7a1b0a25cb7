# Settings from the clock tree on. Stages up to placement read config.mk alone, so a change here
# reruns only the clock tree, routing and finishing.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# Routing takes most of the run: twelve threads, fixed so that runs repeat
export NUM_CORES = 12

# Clock tree: root muxes at their pins and channel root gates at their branches' centres
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 30 -sink_clustering_max_diameter 100 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Global routing: antenna repair runs once, with margin, in POST_GLOBAL_ROUTE_TCL
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Detailed routing
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
