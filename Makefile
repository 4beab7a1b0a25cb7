# Coquimbo-DDC build, checks and hand-off views
SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eu -o pipefail -c

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/ddc.toml

.PHONY: help cases model-test unit lint bench early ci signoff clean

help:
	@echo "targets: lint cases model-test bench synth floorplan place flow-ci early ci signoff views clean"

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

include flow/flow.mk

early:
	signoff run $(SIGNOFF_CONFIG) --early build/flow/placed.odb

# Landing checks, as CI runs them
ci:
	scripts/ci.sh

clean:
	rm -rf build/*
