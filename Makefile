# Coquimbo-DDC build, checks and hand-off views
SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eu -o pipefail -c

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/ddc.toml

.PHONY: help cases model-test unit lint bench early ci signoff clean

help:
	@echo "targets: lint cases model-test unit bench synth floorplan place cts grt route eco-first eco-second eco eco-clock finish handoff flow-ci early ci signoff reset-sim scan-sim clock-figures reset-report clean"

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

# Clock tree figures of a database, both modes at both corners, and the reset timing report. The
# final database takes the sign-off SPEF of each corner, else the flow's own, else placement
# estimates.
CLOCK_DB ?= build/flow/results/sky130hd/ddc/base/4_cts.odb
CLOCK_BUILD := build/clock
CLOCK_CORNERS := ss_100C_1v60 ff_n40C_1v95
CLOCK_RUN := openroad -exit -no_splash -threads 4

.PHONY: clock-figures clock-figures-fault reset-report

# $(call clock_runs,SCRIPT,DB,OUT): SCRIPT for each mode and corner of DB, reports and logs in OUT
define clock_runs
	test -f $(2) || { echo "$(1): $(2) does not exist"; exit 1; }
	mkdir -p $(3)
	failed=0
	for corner in $(CLOCK_CORNERS); do
	  spef=""
	  if [[ $(2) == *6_final.odb ]]; then
	    for candidate in build/signoff/ddc/parasitics/$$corner.spef $(dir $(2))6_final.spef; do
	      if [ -f $$candidate ]; then spef=$$candidate; break; fi
	    done
	  fi
	  for mode in func shift; do
	    stem=$(3)/$(1)_$${mode}_$$corner
	    rm -f $$stem.rpt
	    echo "== $(1) $$mode $$corner"
	    TIMING_DB=$(2) TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_SPEF=$$spef TIMING_REPORT=$$stem.rpt \
	      $(CLOCK_RUN) scripts/$(1).tcl > $$stem.log 2>&1 || failed=$$((failed + 1))
	    awk '/^(tree|reset source) / { on = 1 } on && shown++ < 24 { print } END { if (!on) print "no table: see the log" }' $$stem.log
	  done
	done
	if [ $$failed -gt 0 ]; then echo "$(1): $$failed of 4 runs failed, logs in $(3)"; exit 1; fi
endef

clock-figures:
	$(call clock_runs,clock_figures,$(CLOCK_DB),$(CLOCK_BUILD))

# Recovery and removal for every reset endpoint group, for the hand-off; the sign-off command
# judges them
RESET_DB ?= build/flow/results/sky130hd/ddc/base/6_final.odb
RESET_OUT ?= build/handoff/reports
reset-report:
	$(call clock_runs,reset_timing,$(RESET_DB),$(RESET_OUT))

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
