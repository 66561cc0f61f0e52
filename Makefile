SHELL := /bin/bash
CONFIG := signoff/pucch_decoder.toml
SIGNOFF_JOBS ?= 8

.PHONY: all ci test model-test function xcheck clean

all: place

# TESTS
test: model-test xcheck function

model-test:
	python3 -m pytest -q model

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff-function

xcheck:
	tests/xcheck/run.sh

ci: test ci-flow

include flow/flow.mk
include scripts/checks.mk

clean:
	rm -rf build/*
