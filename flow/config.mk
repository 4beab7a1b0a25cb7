# OpenROAD-flow-scripts design configuration for Coquimbo-DDC

export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_SCRIPTS = $(FLOW_DIR)/scripts
export FLOW_CONSTRAINTS = $(FLOW_DIR)/constraints
export VIEWS_DIR = $(PROJECT_DIR)/build/flow/views

export DESIGN_NAME = ddc
export DESIGN_NICKNAME = ddc
export PLATFORM = sky130hd
export NUM_CORES = 12

# Sources: the package first
export VERILOG_FILES = $(PROJECT_DIR)/rtl/ddc_pkg.sv \
  $(filter-out %/ddc_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(FLOW_CONSTRAINTS)/ddc_flow.sdc
export FLOW_SDC = $(FLOW_CONSTRAINTS)/ddc_flow.sdc

# Libraries: synthesis and repair at the slow corner, hold at the fast one. The SRAMs have a
# typical view only, whose run-time copy serves both corners.
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro)_TT_1p8V_25C.lib)
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)
override export LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 12207

# Registers that Yosys must not merge, so that the rtl check can pair them by name
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_registers.tcl

# Yosys keeps its generic abc pass: with SYNTH_ARGS = -noabc this design had a third more cells
# (136,000 against 103,000, over the size limit) and 0.6 ns less slack on clk_adc after placement
export SYNTH_ARGS =

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/pin_order.cfg
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Placement. The hard-blocked outer rows leave 58% as the lowest feasible density, and the
# placer's target sits just above it: with 0.10 over it (0.645 after timing-driven updates) the
# clock tree, hold and antenna cells raised 365 bins of 20 um over 80% by the routed stage, where
# detailed routing spent three iterations on met1 shorts (route-1).
export PLACE_DENSITY_LB_ADDON = 0.03
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/port_buffers.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl

# Timing is reported by report_place.tcl; the stock per-stage reports take minutes at this size
export SKIP_REPORT_METRICS = 1

# Routing layers: signals on met1 to met4, the grid on met4 and met5
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# Clock tree: port budgets follow the tree, so the SDC is read again before timing repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/padding.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15
