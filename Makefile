# Jember-WARP build entry points

SHELL := /bin/bash
.DEFAULT_GOAL := test
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/jember_warp.toml

include tb/bench.mk
include tests/phases/phases.mk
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
	python3 model/gen_cases.py --phases 32
	python3 model/gen_cases.py --phases 64

# Quick checks for every change: lint, the model's self-test, every bench run, and three
# of them again on the bench built with PHASES 32 and 64
test: lint model-test bench bench-phases

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)

# The whole sign-off from a clean checkout: the flow to GDS, the command on every check,
# then our own checks on the final database and the hand-off views, read back against the
# sign-off run, and the figures of the run record. It takes hours and runs outside CI.
# Every step runs even when one before it fails, and the target fails if any did.
signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) --record || status=1; \
	$(MAKE) --no-print-directory fourstate FOURSTATE_NETLIST=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_DESIGN=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory idle-ratio || status=1; \
	$(MAKE) --no-print-directory views views-readback || status=1; \
	$(MAKE) --no-print-directory check-tree-slew || status=1; \
	$(MAKE) --no-print-directory check-sram-hold || status=1; \
	$(MAKE) --no-print-directory power-split unloaded-outputs || status=1; \
	$(MAKE) --no-print-directory scan-enable-report || status=1; \
	$(MAKE) --no-print-directory port-outputs || status=1; \
	$(MAKE) --no-print-directory port-clock-to-output || status=1; \
	exit $$status

# Idle power: the command's own power check on the bench's idle run, against the workload's
IDLE_OUT := build/signoff/jember_warp-idle-power

idle-ratio:
	signoff run signoff/jember_warp_idle.toml --only power -D variant=$(FLOW_VARIANT) --out $(IDLE_OUT)
	scripts/idle_ratio build/signoff/jember_warp/report.json $(IDLE_OUT)/report.json
