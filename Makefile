# Lamphun-SSRC build and sign-off

SIGNOFF_CONFIG := signoff/lamphun.toml
THREADS ?= 8
FLOW_THREADS ?= 6
export FLOW_THREADS

.PHONY: all test check-model bench bench-quick signoff

all: test

include model/model.mk
include flow/flow.mk
include flow/gds.mk
include scripts/checks_function.mk

# Reference model tests
check-model:
	python3 -m pytest -q tests/model

# RTL, bench, coverage and mutants through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

bench-quick:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/bench-quick

# What CI runs on every landing
test: check-model bench ci-flow ci-floorplan ci-early

signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
