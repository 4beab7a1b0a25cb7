# Physical flow of Coquimbo-DDC on OpenROAD-flow-scripts, from the RTL to the placed database.
# Each stage runs again only when the content of its inputs changes: a stage's stamp holds the
# hash of its input files and of the stamp before it.

FLOW_BUILD := build/flow
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_RESULTS := $(FLOW_BUILD)/results/sky130hd/ddc/base
FLOW_LOGS := $(FLOW_BUILD)/logs/sky130hd/ddc/base
FLOW_VIEWS := $(FLOW_BUILD)/views
SYNTH_NETLIST := $(FLOW_BUILD)/synth.v
PLACED_ODB := $(FLOW_BUILD)/placed.odb

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_BUILD))

FLOW_SDC_FILES := $(filter-out %/ddc_shift_data.sdc,$(wildcard flow/constraints/*.sdc)) flow/constraints/ddc_scan_chains.tcl
BACKEND_SDC_FILES := $(FLOW_SDC_FILES) flow/constraints/ddc_shift_data.sdc

VIEWS_INPUTS := scripts/make_flow_views.py \
  $(foreach macro,sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8, \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(macro).lef \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)
SYNTH_INPUTS := $(FLOW_STAMPS)/views.sha flow/config.mk flow/scripts/synth_registers.tcl $(sort $(wildcard rtl/*.sv)) \
  $(FLOW_SDC_FILES)
FLOORPLAN_INPUTS := $(FLOW_STAMPS)/synth.sha flow/config.mk flow/pin_order.cfg $(FLOW_SDC_FILES) \
  $(addprefix flow/scripts/,floorplan.tcl plan.tcl scan_cells.tcl pins.tcl pin_order.tcl \
    scan_replace.tcl macro_place.tcl tapcell.tcl pdn.tcl)
PLACE_INPUTS := $(FLOW_STAMPS)/floorplan.sha flow/config.mk $(FLOW_SDC_FILES) \
  $(addprefix flow/scripts/,scan_stitch.tcl scan_cells.tcl port_buffers.tcl padding.tcl connect_supplies.tcl report_place.tcl)

# $(call flow_stage,NAME,INPUTS,OUTPUT,COMMANDS): runs COMMANDS unless OUTPUT exists and the
# stamp of NAME matches INPUTS; paths in the hash are relative, so a fresh clone matches too
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@for input in $(2); do test -f $$input || { echo "flow: missing input $$input"; exit 1; }; done
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(3) ] && [ "$$(cat $(FLOW_STAMPS)/$(1).sha 2>/dev/null)" = "$$hash" ]; then \
	  echo "flow: $(1) is up to date"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1).sha && $(4) && echo $$hash > $(FLOW_STAMPS)/$(1).sha; \
	fi
endef

.PHONY: views synth floorplan place cts grt route eco-first eco-second eco eco-clock finish flow-ci flow-check-placed flow-check-floorplan flow-check-floorplan-fault

VIEWS_RUN = python3 scripts/make_flow_views.py --out $(FLOW_VIEWS)
SYNTH_RUN = rm -f $(FLOW_RESULTS)/1_* && $(ORFS) do-yosys-canonicalize do-yosys do-1_synth && cp $(FLOW_RESULTS)/1_2_yosys.v $(SYNTH_NETLIST) && cp $(FLOW_RESULTS)/1_synth.odb $(FLOW_BUILD)/synth.odb
FLOORPLAN_RUN = rm -f $(FLOW_RESULTS)/2_* && $(ORFS) do-floorplan && cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_BUILD)/floorplan.odb
PLACE_RUN = rm -f $(FLOW_RESULTS)/3_* && $(ORFS) do-place && $(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/report_place.tcl) RUN_LOG_NAME_STEM=report_place && cp $(FLOW_RESULTS)/3_place.odb $(PLACED_ODB) && cp $(FLOW_RESULTS)/3_place.sdc $(FLOW_BUILD)/placed.sdc

# From the clock tree on, ORFS reads backend.mk, which adds the later stages' settings to config.mk
ORFS_BACKEND := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/backend.mk) WORK_HOME=$(abspath $(FLOW_BUILD))

CTS_INPUTS := $(FLOW_STAMPS)/place.sha flow/config.mk flow/backend.mk $(BACKEND_SDC_FILES) \
  $(addprefix flow/scripts/,clock_tree.tcl clock_branches.tcl clock_balance.tcl padding.tcl post_cts.tcl sram_buffers.tcl)
GRT_INPUTS := $(FLOW_STAMPS)/cts.sha flow/config.mk flow/backend.mk $(BACKEND_SDC_FILES) \
  $(addprefix flow/scripts/,route_setup.tcl padding.tcl grt_repair.tcl grt_setup.tcl repair_common.tcl clock_guides.tcl)
ROUTE_INPUTS := $(FLOW_STAMPS)/grt.sha flow/config.mk flow/backend.mk \
  $(addprefix flow/scripts/,padding.tcl route_antennas.tcl worker_edges.tcl)
ECO_SETTINGS := flow/config.mk flow/backend.mk $(BACKEND_SDC_FILES) \
  $(addprefix flow/scripts/,eco_report.tcl eco_figures.tcl eco.tcl eco_guides.tcl repair_common.tcl padding.tcl worker_edges.tcl clock_guides.tcl)
ECO_FIRST_INPUTS := $(FLOW_STAMPS)/route.sha $(ECO_SETTINGS)
ECO_SECOND_INPUTS := $(FLOW_STAMPS)/eco_first.sha $(ECO_SETTINGS)
ECO_INPUTS := $(FLOW_STAMPS)/eco_second.sha $(ECO_SETTINGS)
ECO_CLOCK_INPUTS := $(FLOW_STAMPS)/eco.sha flow/config.mk flow/backend.mk $(BACKEND_SDC_FILES) \
  $(addprefix flow/scripts/,clock_slew.tcl eco_clock.tcl repair_common.tcl padding.tcl worker_edges.tcl clock_guides.tcl)
FINISH_INPUTS := $(FLOW_STAMPS)/eco_clock.sha flow/config.mk flow/backend.mk

CTS_RUN = rm -f $(FLOW_RESULTS)/4_* && $(ORFS_BACKEND) do-cts && cp $(FLOW_RESULTS)/4_cts.odb $(FLOW_BUILD)/cts.odb
GRT_RUN = rm -f $(FLOW_RESULTS)/5_* && $(ORFS_BACKEND) do-5_1_grt && \
  $(ORFS_BACKEND) run RUN_SCRIPT=$(abspath flow/scripts/grt_setup.tcl) RUN_LOG_NAME_STEM=grt_setup && \
  cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_BUILD)/grt.odb
ROUTE_RUN = rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.* && \
  $(ORFS_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && cp $(FLOW_RESULTS)/5_route.odb $(FLOW_BUILD)/routed.odb
# The timing ECO reads the routed database, writes 5_route.odb again for finishing, and reports
# the shift-mode hold misses and the functional figures once more on its result's extraction.
# A second round then repairs, on that extraction, what the first round's reroute left: in
# make-signoff-8 the first round left 3 nets over their limits, and the second none (eco-13).
# Each reroute can move neighbouring wires too: in make-signoff-10 the second round's reroute
# left two monitor bus nets over their limits that no round had seen before. Further rounds
# therefore follow, up to four in all, while the last extraction shows a net over its limits.
# Each round is a stage of its own, with a stamp and a database, so that a stopped run takes up
# again at the round that it did not finish (a round takes about an hour).
ECO_DIR := $(FLOW_BUILD)/eco

# $(call eco_report,DB,NAME): extraction of DB and its shift-mode hold misses, as ECO_DIR/NAME
eco_report = ECO_DB=$(abspath $(1)) ECO_OUT=$(abspath $(ECO_DIR))/$(2) \
  $(ORFS_BACKEND) run RUN_SCRIPT=$(abspath flow/scripts/eco_report.tcl) RUN_LOG_NAME_STEM=eco_report_$(2)

# $(call eco_round,NAME,DB,FROM): one round on DB and its extraction FROM, saved as ECO_DIR/NAME.odb
# with its own extraction and the nets over their limits on it
eco_round = mkdir -p $(ECO_DIR) && cp $(2) $(FLOW_RESULTS)/5_route.odb && \
  ECO_OUT=$(abspath $(ECO_DIR))/$(3) $(ORFS_BACKEND) run RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=eco_$(1) && \
  cp $(FLOW_RESULTS)/5_route.odb $(ECO_DIR)/$(1).odb && \
  $(call eco_report,$(ECO_DIR)/$(1).odb,$(1)) && \
  ECO_DB=$(abspath $(ECO_DIR))/$(1).odb ECO_OUT=$(abspath $(ECO_DIR))/$(1) \
    $(ORFS_BACKEND) run RUN_SCRIPT=$(abspath flow/scripts/eco_figures.tcl) RUN_LOG_NAME_STEM=eco_figures_$(1)

ECO_FIRST_RUN = mkdir -p $(ECO_DIR) && $(call eco_report,$(FLOW_BUILD)/routed.odb,routed) && \
  $(call eco_round,first,$(FLOW_BUILD)/routed.odb,routed)
ECO_SECOND_RUN = $(call eco_round,second,$(ECO_DIR)/first.odb,first)
ECO_RUN = previous=second && for round in third fourth; do \
    grep -q '^eco_figures: 0 nets over' $(FLOW_LOGS)/eco_figures_$$previous.log && break; \
    $(call eco_round,$$round,$(ECO_DIR)/$$previous.odb,$$previous) || exit 1; \
    previous=$$round; \
  done && cp $(ECO_DIR)/$$previous.odb $(FLOW_BUILD)/eco.odb

# The clock ECO splits the clock nets whose register pins the timing ECO's result leaves over the
# clock slew bound at tt (clock_slew.tcl), sizes up signal drivers near their slew limit on the
# last round's slow extraction, and reports the clock pins again on its own result
clock_slew = ECO_DB=$(abspath $(1)) ECO_OUT=$(abspath $(ECO_DIR))/$(2) \
  $(ORFS_BACKEND) run RUN_SCRIPT=$(abspath flow/scripts/clock_slew.tcl) RUN_LOG_NAME_STEM=clock_slew_$(2)
ECO_CLOCK_RUN = $(call clock_slew,$(FLOW_BUILD)/eco.odb,eco) && cp $(FLOW_BUILD)/eco.odb $(FLOW_RESULTS)/5_route.odb && \
  last=$$(cd $(ECO_DIR) && for round in fourth third second; do if cmp -s $$round.odb ../eco.odb; then echo $$round; break; fi; done) && \
  test -n "$$last" && ECO_SLOW_SPEF=$(abspath $(ECO_DIR))/$$last.slow.spef \
  ECO_OUT=$(abspath $(ECO_DIR))/eco $(ORFS_BACKEND) run RUN_SCRIPT=$(abspath flow/scripts/eco_clock.tcl) RUN_LOG_NAME_STEM=eco_clock && \
  cp $(FLOW_RESULTS)/5_route.odb $(FLOW_BUILD)/eco_clock.odb && $(call clock_slew,$(FLOW_BUILD)/eco_clock.odb,eco_clock)
FINISH_RUN = rm -f $(FLOW_RESULTS)/6_* && cp $(FLOW_BUILD)/eco_clock.odb $(FLOW_RESULTS)/5_route.odb && \
  $(ORFS_BACKEND) do-finish do-gds

views:
	$(call flow_stage,views,$(VIEWS_INPUTS),$(FLOW_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef,$(VIEWS_RUN))

synth: views
	$(call flow_stage,synth,$(SYNTH_INPUTS),$(FLOW_BUILD)/synth.odb,$(SYNTH_RUN))

floorplan: synth
	$(call flow_stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_BUILD)/floorplan.odb,$(FLOORPLAN_RUN))

place: floorplan
	$(call flow_stage,place,$(PLACE_INPUTS),$(PLACED_ODB),$(PLACE_RUN))

cts: place
	$(call flow_stage,cts,$(CTS_INPUTS),$(FLOW_BUILD)/cts.odb,$(CTS_RUN))

grt: cts
	$(call flow_stage,grt,$(GRT_INPUTS),$(FLOW_BUILD)/grt.odb,$(GRT_RUN))

route: grt route-report
	$(call flow_stage,route,$(ROUTE_INPUTS),$(FLOW_BUILD)/routed.odb,$(ROUTE_RUN))

# Global route report: detoured nets, overflow edges by region and layer, and a picture of the
# guides' use of each layer, after every global route
ROUTE_REPORT_DB ?= $(FLOW_BUILD)/grt.odb
ROUTE_REPORT_DIR ?= $(FLOW_BUILD)/route_report
ROUTE_REPORT_INPUTS := $(FLOW_STAMPS)/grt.sha scripts/route_report.py
ROUTE_REPORT_RUN = mkdir -p $(ROUTE_REPORT_DIR) && openroad -python -exit -no_splash -threads 1 scripts/route_report.py \
  $(ROUTE_REPORT_DB) $(FLOW_BUILD)/reports/sky130hd/ddc/base/congestion.rpt $(FLOW_LOGS)/5_1_grt.log $(ROUTE_REPORT_DIR)

.PHONY: route-report flow-route-report-fault
route-report: grt
	$(call flow_stage,route_report,$(ROUTE_REPORT_INPUTS),$(ROUTE_REPORT_DIR)/detours.rpt,$(ROUTE_REPORT_RUN))

# The route report must fail on a database without route guides
flow-route-report-fault: ROUTE_REPORT_DB = $(FLOW_BUILD)/cts.odb
flow-route-report-fault: ROUTE_REPORT_DIR = $(FLOW_BUILD)/fault/route_report
flow-route-report-fault:
	mkdir -p $(FLOW_BUILD)/fault
	if $(ROUTE_REPORT_RUN) > $(FLOW_BUILD)/fault/route_report.log 2>&1; then
	  echo "flow: the route report passed a database without guides"; exit 1
	fi
	grep 'FAIL no route guides' $(FLOW_BUILD)/fault/route_report.log

eco-first: route
	$(call flow_stage,eco_first,$(ECO_FIRST_INPUTS),$(ECO_DIR)/first.odb,$(ECO_FIRST_RUN))

eco-second: eco-first
	$(call flow_stage,eco_second,$(ECO_SECOND_INPUTS),$(ECO_DIR)/second.odb,$(ECO_SECOND_RUN))

eco: eco-second
	$(call flow_stage,eco,$(ECO_INPUTS),$(FLOW_BUILD)/eco.odb,$(ECO_RUN))

eco-clock: eco
	$(call flow_stage,eco_clock,$(ECO_CLOCK_INPUTS),$(FLOW_BUILD)/eco_clock.odb,$(ECO_CLOCK_RUN))

finish: eco-clock
	$(call flow_stage,finish,$(FINISH_INPUTS),$(FLOW_RESULTS)/6_final.gds,$(FINISH_RUN))

# CI: the flow through placement, then the placed database held to its constraints and floorplan
flow-ci: place
	$(CHECK_PLACED_RUN)
	$(CHECK_FLOORPLAN_RUN)

CHECK_PLACED_RUN = $(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/check_placed.tcl) RUN_LOG_NAME_STEM=check_placed && ! grep -E '^\[WARNING STA-[0-9]+\] .*not found' $(FLOW_LOGS)/check_placed.log
CHECK_FLOORPLAN_RUN = openroad -exit -no_splash -threads 8 scripts/check_floorplan.tcl

flow-check-placed:
	$(CHECK_PLACED_RUN)

flow-check-floorplan:
	$(CHECK_FLOORPLAN_RUN)

# The floorplan check must fail on a macro turned a quarter
flow-check-floorplan-fault:
	mkdir -p $(FLOW_BUILD)/fault
	openroad -exit -no_splash -threads 8 scripts/make_floorplan_fault.tcl
	if PLACED_ODB=$(FLOW_BUILD)/fault/rotated.odb $(CHECK_FLOORPLAN_RUN) > $(FLOW_BUILD)/fault/check.log 2>&1; then \
	  echo "flow: the floorplan check passed a rotated macro"; exit 1; fi
	grep 'FAIL orientation' $(FLOW_BUILD)/fault/check.log
