# Jember-WARP build entry points

SHELL := /bin/bash
.DEFAULT_GOAL := test
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/jember_warp.toml

include tb/bench.mk
include flow/flow.mk
include murphi/model.mk
include scripts/checks.mk

.PHONY: test lint model-test cases signoff-ci signoff-early signoff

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

signoff: place
	signoff run $(SIGNOFF_CONFIG)
