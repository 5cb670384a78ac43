# Lamphun-SSRC build and sign-off

SIGNOFF_CONFIG := signoff/lamphun.toml
THREADS ?= 8
FLOW_THREADS ?= 12
export FLOW_THREADS

.PHONY: all test check-model bench bench-quick signoff release-src

all: test

# The release's RTL and testbench
# The RTL in rtl/ is locked, so each repair is a patch in eco/ that make
# applies to a copy, which the flow, the bench and sign-off read. The copy
# is refreshed by content, so that stages reading it are redone only when a
# patch or a frozen source changes. ECO 1's route on release 1.1's database
# (eco/eco.mk, eco/eco1.tcl, eco/route.tcl) is no longer built.
RELEASE_SRC = build/release/src
RELEASE_PATCHES = eco/fail_columns.patch eco/eco2.patch eco/eco3.patch
RELEASE_TB_PATCHES = eco/fail_columns_tb.patch eco/eco2_tb.patch eco/eco3_tb.patch

release-src:
	rm -rf $(RELEASE_SRC).new
	mkdir -p $(RELEASE_SRC).new
	cp -r rtl tb $(RELEASE_SRC).new/
	for patch in $(RELEASE_PATCHES) $(RELEASE_TB_PATCHES); do \
	  patch -p1 -s -d $(RELEASE_SRC).new < $$patch || exit 1; \
	done
	mkdir -p $(RELEASE_SRC)
	rsync -rc --delete $(RELEASE_SRC).new/ $(RELEASE_SRC)/
	rm -rf $(RELEASE_SRC).new

include model/model.mk
include flow/flow.mk
include scripts/checks_formal.mk
include flow/gds.mk
include flow/handoff.mk
include scripts/checks_function.mk
include scripts/checks_bench.mk
include scripts/checks_layout.mk

# Reference model tests
check-model:
	python3 -m pytest -q tests/model

# RTL, bench, coverage and mutants through the sign-off command
bench: release-src
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

bench-quick: release-src
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/bench-quick

# What CI runs on every landing
test: check-model bench check-formal check-formal-fault check-eco2 check-eco2-fault check-eco3 check-eco3-fault check-tm2-wide-space-fault \
  ci-flow ci-floorplan ci-early

# The chip from this checkout to GDS, the sign-off command and the
# project's own checks. Every check runs, and the target fails if any did.
# SIGNOFF_ARGS=--record writes the runs' figures into runs/signoff.csv.
SIGNOFF_OUT ?= build/signoff/lamphun
OWN_CHECKS = check-scan check-reset check-hold-share check-clock-spread check-utilization check-shift-ir check-route-layers \
  check-tm2-wide-space check-detour check-end-of-block check-fail-columns check-fail-columns-gates check-eco2 check-eco3 check-runs-gates check-badmap-read \
  check-formal

signoff: release-src flow-final flow-gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status
