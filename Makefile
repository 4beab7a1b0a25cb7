# Coquimbo-DDC build, checks and hand-off views
SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eu -o pipefail -c

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/ddc.toml

.PHONY: help cases model-test unit lint bench early ci signoff clean

help:
	@echo "targets: lint cases model-test unit bench synth floorplan place cts grt route eco finish handoff flow-ci early ci signoff reset-sim scan-sim clock-figures clean"

# Reference model and test vectors
cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) -m pytest -q model

# Unit testbenches
unit:
	scripts/unit_tests.sh

# RTL lint
lint:
	mkdir -p build/lint
	verilator --lint-only -Wall -Wno-MULTITOP --top-module ddc \
	  $$($(PYTHON) -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))') \
	  build/lint/cells_stub.v 2>&1 | tee build/lint/lint.log

# Bench on the RTL, through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# Four-state reset simulation, RTL and gate netlist
.PHONY: reset-sim
reset-sim:
	scripts/reset_x_sim.sh

# Scan shift through every chain of a flow database
SCAN_DB ?= build/flow/placed.odb
.PHONY: scan-sim
scan-sim:
	SCAN_DB=$(SCAN_DB) scripts/scan_shift.sh

include flow/flow.mk
include flow/handoff.mk

early:
	signoff run $(SIGNOFF_CONFIG) --early build/flow/placed.odb

# Clock tree figures and reset timing of a database, both modes at both corners. The final
# database takes the sign-off SPEF of each corner, else the flow's own, else placement estimates.
CLOCK_DB ?= build/flow/results/sky130hd/ddc/base/4_cts.odb
CLOCK_BUILD := build/clock
CLOCK_CORNERS := ss_100C_1v60 ff_n40C_1v95
CLOCK_RUN := openroad -exit -no_splash -threads 4

.PHONY: clock-figures clock-figures-fault

clock-figures:
	test -f $(CLOCK_DB) || { echo "clock-figures: $(CLOCK_DB) does not exist"; exit 1; }
	mkdir -p $(CLOCK_BUILD)
	failed=0
	for corner in $(CLOCK_CORNERS); do
	  spef=""
	  if [[ $(CLOCK_DB) == *6_final.odb ]]; then
	    for candidate in build/signoff/ddc/parasitics/$$corner.spef $(dir $(CLOCK_DB))6_final.spef; do
	      if [ -f $$candidate ]; then spef=$$candidate; break; fi
	    done
	  fi
	  for mode in func shift; do
	    for script in clock_figures reset_timing; do
	      stem=$(CLOCK_BUILD)/$${script}_$${mode}_$$corner
	      rm -f $$stem.rpt
	      echo "== $$script $$mode $$corner"
	      TIMING_DB=$(CLOCK_DB) TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_SPEF=$$spef TIMING_REPORT=$$stem.rpt \
	        $(CLOCK_RUN) scripts/$$script.tcl > $$stem.log 2>&1 || failed=$$((failed + 1))
	      awk '/^(tree|reset source) / { on = 1 } on && shown++ < 24 { print } END { if (!on) print "no table: see the log" }' $$stem.log
	    done
	  done
	done
	if [ $$failed -gt 0 ]; then echo "clock-figures: $$failed of 8 runs failed, logs in $(CLOCK_BUILD)"; exit 1; fi

# The clock figures must fail on a copy with delay cells in front of one register's clock pin
clock-figures-fault:
	mkdir -p $(CLOCK_BUILD)/fault
	fault_run() {
	  TIMING_DB=$$1 TIMING_MODE=func TIMING_CORNER=ss_100C_1v60 TIMING_REPORT=$(CLOCK_BUILD)/fault/$$2.rpt \
	    $(CLOCK_RUN) scripts/clock_figures.tcl > $(CLOCK_BUILD)/fault/$$2.log 2>&1
	}
	TIMING_FAULT=$(CLOCK_BUILD)/fault/delayed.odb fault_run $(CLOCK_DB) make
	line=$$(grep '^clock_figures: fault copy' $(CLOCK_BUILD)/fault/make.rpt)
	pin=$${line#* in front of }
	pin=$${pin% at *}
	before=$${line##* at }
	if fault_run $(CLOCK_BUILD)/fault/delayed.odb check; then
	  echo "clock-figures: passed a copy with $$pin delayed"; exit 1
	fi
	line=$$(grep -F "latest $$pin at " $(CLOCK_BUILD)/fault/check.rpt)
	after=$${line#*"latest $$pin at "}
	awk -v before="$${before% ns}" -v after="$${after%% ns*}" 'BEGIN { exit !(after - before > 0.6) }'
	echo "clock-figures: the check failed naming $$pin, moved from $${before% ns} to $${after%% ns*} ns"

# Landing checks, as CI runs them
ci:
	scripts/ci.sh

# Sign-off from the committed files: the flow to GDS, the sign-off command and the project's own
# checks (floorplan, clock figures, scan shift and four-state reset)
signoff: finish
	scripts/signoff.sh

clean:
	rm -rf build/*
