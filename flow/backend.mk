# Settings from the clock tree on. Stages up to placement read config.mk alone, so a change here
# reruns only the clock tree, routing and finishing.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# Clock tree: our own roots, taps and gates (clock_tree.tcl). The tree builder serves clk_ref
# alone, and the inverter trees below the gates and taps (clock_branches.tcl) and the balancing
# (clock_balance.tcl) follow in post_cts.tcl.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 30 -sink_clustering_max_diameter 100 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -clk_nets {clk_ref_root}

# Global routing. Repair on the route's parasitics and the antenna repair run in our own hook,
# since the stock repair legalises the whole block with the default search (grt-16).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_repair.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed routing. The antenna rounds run in our own hook, which first releases the nets that the
# router cannot take up again (eco-6).
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_antennas.tcl
