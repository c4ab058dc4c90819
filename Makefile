# Jember-WARP build entry points

SHELL := /bin/bash
.DEFAULT_GOAL := test
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/jember_warp.toml

include tb/bench.mk
include flow/flow.mk
include flow/backend.mk
include murphi/model.mk
include scripts/checks.mk

.PHONY: test lint model-test cases signoff-ci signoff-early signoff idle-ratio

lint:
	bash scripts/lint.sh

model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# Quick checks for every change: lint, the model's self-test and every bench run
test: lint model-test bench

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)

# The whole sign-off from a clean checkout: the flow to GDS, the command on every check,
# then our own checks on the final database. It takes hours and runs outside CI.
signoff: gds
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) --record
	$(MAKE) --no-print-directory fourstate FOURSTATE_NETLIST=$(FINAL_ODB)
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_DESIGN=$(FINAL_ODB)
	$(MAKE) --no-print-directory idle-ratio

# Idle power: the command's own power check on the bench's idle run, against the workload's
IDLE_OUT := build/signoff/jember_warp-idle-power

idle-ratio:
	signoff run signoff/jember_warp_idle.toml --only power -D variant=$(FLOW_VARIANT) --out $(IDLE_OUT)
	scripts/idle_ratio build/signoff/jember_warp/report.json $(IDLE_OUT)/report.json
