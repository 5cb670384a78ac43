# Lamphun-SSRC build and sign-off

SIGNOFF_CONFIG := signoff/lamphun.toml
THREADS ?= 8
FLOW_THREADS ?= 12
export FLOW_THREADS

.PHONY: all test check-model bench bench-quick signoff signoff-eco1

all: test

include model/model.mk
include flow/flow.mk
include flow/gds.mk
include flow/handoff.mk
include scripts/checks_function.mk
include scripts/checks_bench.mk
include scripts/checks_layout.mk
include eco/eco.mk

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

# The chip from this checkout to GDS, the sign-off command and the
# project's own checks. Every check runs, and the target fails if any did.
SIGNOFF_OUT ?= build/signoff/lamphun
OWN_CHECKS = check-scan check-reset check-hold-share check-clock-spread check-utilization check-shift-ir check-route-layers \
  check-detour check-end-of-block

# SIGNOFF_ARGS=--record writes the runs' figures into runs/signoff.csv.
# The ECO level (eco/eco.mk) is built on release 1.1's routed database and
# judged the same way, with its own checks pointed at its database.
ECO_SIGNOFF_CONFIG = signoff/eco1.toml
ECO_SIGNOFF_OUT ?= build/signoff/eco1
ECO_CHECK_VARS = ODB=$(ECO_RESULTS)/6_final.odb LAYOUT_CHECK_WORK=build/lsc-eco1 FUNCTION_BUILD=build/fsc-eco1
ECO_OWN_CHECKS = "check-scan NETLIST=$(ECO_RESULTS)/6_final.v" "check-reset NETLIST=$(ECO_SYNTH)/1_2_yosys.v" \
  check-hold-share check-clock-spread check-utilization check-shift-ir check-route-layers check-detour \
  check-eco-end-of-block check-fail-columns check-fail-columns-gates

signoff: flow-final flow-gds eco-gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check failed"; status=1; }; \
	done; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || { echo "ECO level: $$check failed"; status=1; }; \
	done; \
	exit $$status

# The ECO level's sign-off and own checks alone, on what is built
signoff-eco1: eco-gds
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || { echo "ECO level: $$check failed"; status=1; }; \
	done; \
	exit $$status
