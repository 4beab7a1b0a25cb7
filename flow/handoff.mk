# Hand-off views of the routed block for the next level

HANDOFF_DB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_OUT ?= build/handoff
HANDOFF_PARASITICS ?= extract
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_SDC_func := flow/constraints/ddc_func.sdc
HANDOFF_SDC_shift := flow/constraints/ddc_shift.sdc flow/constraints/ddc_shift_data.sdc
HANDOFF_SIGNOFF := build/signoff/ddc
HANDOFF_RUN := openroad -exit -no_splash -threads 4

# Our own extraction pairs each corner with the RC that the sign-off uses, the maximum at the
# slow corner and the minimum at the fast one, because the platform's rcx_patterns.rules holds a
# nominal set only
HANDOFF_RCX := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# Abstract, netlists, SPEF, then a timing model, SDC and timing report for each mode and corner,
# each in an OpenROAD session of its own, and last the views read back together in OpenSTA
define HANDOFF_VIEWS
	$(if $(strip $(HANDOFF_OUT)),,$(error handoff: HANDOFF_OUT is empty))
	test -f $(HANDOFF_DB) || { echo "handoff: the database $(HANDOFF_DB) does not exist"; exit 1; }
	case "$(HANDOFF_PARASITICS)" in extract|estimate) ;; *) echo "handoff: HANDOFF_PARASITICS is extract or estimate"; exit 1;; esac
	ls build/flow/views/*.lib > /dev/null || { echo "handoff: no SRAM views in build/flow/views"; exit 1; }
	rm -rf $(addprefix $(HANDOFF_OUT)/,lef netlist spef lib sdc reports gds logs pin_order.cfg)
	mkdir -p $(addprefix $(HANDOFF_OUT)/,lef netlist spef lib sdc reports logs)
	export HANDOFF_DB=$(HANDOFF_DB) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) HANDOFF_MODES="$(HANDOFF_MODES)"
	run() {
	  local step=$$1 start=$$SECONDS
	  shift
	  if ! "$$@" > $(HANDOFF_OUT)/logs/$$step.log 2>&1; then
	    grep -E '^(\[ERROR|Error)' $(HANDOFF_OUT)/logs/$$step.log | tail -3 || true
	    echo "handoff: $$step failed, see $(HANDOFF_OUT)/logs/$$step.log"
	    exit 1
	  fi
	  echo "handoff: $$step $$((SECONDS - start)) s"
	}

	run abstract_netlists $(HANDOFF_RUN) flow/scripts/handoff_views.tcl

	# The sign-off's SPEF serves only if its run read this very database
	signoff_current=0
	if [ $(HANDOFF_PARASITICS) = extract ] && [ -f $(HANDOFF_SIGNOFF)/report.json ]; then
	  recorded=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
	    $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_DB))
	  if [ "$$recorded" = "$$(sha256sum < $(HANDOFF_DB) | cut -c1-64)" ]; then signoff_current=1; fi
	fi
	for corner in $(HANDOFF_CORNERS); do
	  spef=$(HANDOFF_SIGNOFF)/parasitics/$$corner.spef
	  if [ $$signoff_current = 1 ] && [ -f $$spef ]; then
	    cp $$spef $(HANDOFF_OUT)/spef/$$corner.spef
	    echo "handoff: SPEF at $$corner from the sign-off"
	  else
	    case $$corner in ss_*) rc=max;; ff_*) rc=min;; *) rc=nom;; esac
	    HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF_OUT)/spef/$$corner.spef HANDOFF_RULES=$(HANDOFF_RCX).$$rc.calibre \
	      run parasitics_$$corner $(HANDOFF_RUN) flow/scripts/handoff_parasitics.tcl
	  fi
	done

	sdc_func="$(HANDOFF_SDC_func)"
	sdc_shift="$(HANDOFF_SDC_shift)"
	for corner in $(HANDOFF_CORNERS); do
	  for mode in $(HANDOFF_MODES); do
	    sdc=sdc_$$mode
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_SPEF=$(HANDOFF_OUT)/spef/$$corner.spef HANDOFF_SDC="$${!sdc}" \
	      run timing_$${mode}_$$corner $(HANDOFF_RUN) flow/scripts/handoff_timing.tcl
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_SPEF=$(HANDOFF_OUT)/spef/$$corner.spef HANDOFF_SDC="$${!sdc}" \
	      HANDOFF_REPORT=$(HANDOFF_OUT)/reports/timing_$${mode}_$$corner.rpt \
	      run report_$${mode}_$$corner $(HANDOFF_RUN) flow/scripts/handoff_report.tcl
	  done
	  HANDOFF_CORNER=$$corner run check_$$corner sta -no_splash -exit -threads 4 flow/scripts/handoff_check.tcl
	done

	cp flow/pin_order.cfg $(HANDOFF_OUT)/pin_order.cfg
endef

# Every view must be there and hold something
define HANDOFF_LIST
	missing=0
	for view in $(addprefix $(HANDOFF_OUT)/,$(1)); do
	  if [ -s $$view ]; then ls -l $$view | awk '{ printf "%12d  %s\n", $$5, $$9 }'; else echo "handoff: $$view is missing or empty"; missing=1; fi
	done
	exit $$missing
endef
HANDOFF_FILES := lef/ddc.lef netlist/ddc.v netlist/ddc.pg.v pin_order.cfg \
  $(foreach corner,$(HANDOFF_CORNERS),spef/$(corner).spef \
    $(foreach mode,$(HANDOFF_MODES),lib/ddc_$(mode)_$(corner).lib sdc/ddc_$(mode)_$(corner).sdc \
      reports/timing_$(mode)_$(corner).rpt))

.PHONY: handoff handoff-test

handoff:
	@test -f $(HANDOFF_DB) || { echo "handoff: the database $(HANDOFF_DB) does not exist"; exit 1; }
	test -f $(HANDOFF_GDS) || { echo "handoff: the layout $(HANDOFF_GDS) does not exist"; exit 1; }
	$(PYTHON) scripts/pin_table.py --check
	$(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory reset-report RESET_DB=$(HANDOFF_DB) RESET_OUT=$(HANDOFF_OUT)/reports
	mkdir -p $(HANDOFF_OUT)/gds
	cp $(HANDOFF_GDS) $(HANDOFF_OUT)/gds/ddc.gds
	$(call HANDOFF_LIST,gds/ddc.gds $(HANDOFF_FILES) \
	  $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(HANDOFF_MODES),reports/reset_timing_$(mode)_$(corner).rpt)))

# Test run of every view but the GDS on the clock-tree database, which has no routing, so its
# SPEF holds placement estimates. Not for hand-off.
handoff-test: HANDOFF_DB = build/flow/cts.odb
handoff-test: HANDOFF_OUT = build/handoff-test
handoff-test: HANDOFF_PARASITICS = estimate
handoff-test:
	@$(HANDOFF_VIEWS)
	$(call HANDOFF_LIST,$(HANDOFF_FILES))
