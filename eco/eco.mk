# ECO 1 on release 1.1: FAIL_COLUMNS at 0x13
#
#   make eco-src       the patched RTL and testbench in build/eco/src
#   make eco-synth     the patched RTL synthesised as flow variant eco
#   make eco-final     the patch on release 1.1's routed database (variant eco1)
#   make eco-gds       its GDS
#
# ECO 2 on release 1.2 (ECO 1's routed database) follows below, as
# eco2-src, eco2-synth (variant eco2rtl), eco2-final (variant eco2) and
# eco2-gds.

ECO_SRC = build/eco/src
ECO_PATCHES = eco/fail_columns.patch
ECO_TB_PATCHES = $(wildcard eco/fail_columns_tb.patch)
ECO_BASE = $(FLOW_WORK)/results/ihp-sg13g2/lamphun/base
ECO_SYNTH = $(FLOW_WORK)/results/ihp-sg13g2/lamphun/eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lamphun/eco1
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/lamphun/eco1
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/lamphun/eco1
ECO_STAMPS = $(ECO_RESULTS)/stamps
# The ECO's sessions run on a pinned thread count, so that the route repeats
ECO_THREADS = 8
ECO_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach m,$(GDS_SRAMS),$(GDS_KIT)/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

.PHONY: eco-src eco-synth eco-final eco-gds

# The copy is refreshed by content, so that stages reading it are redone
# only when a patch or a frozen source changes.
eco-src:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb $(ECO_SRC).new/
	for patch in $(ECO_PATCHES) $(ECO_TB_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC).new < $$patch || exit 1; \
	done
	mkdir -p $(ECO_SRC)
	rsync -rc --delete $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new

eco-synth: eco-src
	$(MAKE) --no-print-directory flow-synth FLOW_VARIANT=eco \
	  FLOW_RTL="$(sort $(patsubst rtl/%,$(CURDIR)/$(ECO_SRC)/rtl/%,$(wildcard rtl/*.sv)))"

eco-final: $(ECO_RESULTS)/6_final.odb

# The GDS stage of flow/gds.mk on the ECO's database. FLOW_VARIANT stays
# base, since with eco1 flow/flow.mk would add its own stages to the
# prerequisites of the ECO's 6_final.odb.
eco-gds: eco-final
	$(MAKE) --no-print-directory flow-gds GDS_ODB=$(ECO_RESULTS)/6_final.odb GDS_RESULTS=$(ECO_RESULTS) \
	  GDS_WORK=$(CURDIR)/build/gds/eco1

# Content stamps of the ECO's scripts
define eco_stamp
$(or $(3),$(ECO_STAMPS))/$(1).sha256: FORCE
	@mkdir -p $$(@D)
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef
$(eval $(call eco_stamp,eco_patch,eco/patch.py))
$(eval $(call eco_stamp,eco_place,flow/setup.tcl eco/place.tcl))

# The patch, from release 1.1's final netlist and the resynthesised RTL
# The patch replaces the last one only where it differs, so that the stages
# after it are redone only for a new patch.
$(ECO_RESULTS)/patch.json: $(ECO_BASE)/6_final.v $(ECO_SYNTH)/1_2_yosys.v $(ECO_STAMPS)/eco_patch.sha256
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	set -o pipefail; python3 eco/patch.py --prefix eco1 $(ECO_BASE)/6_final.v $(ECO_SYNTH)/1_2_yosys.v $@.new \
	  $(ECO_LIBERTY) 2>&1 | tee $(ECO_LOGS)/6_0_patch.log
	if cmp -s $@.new $@ && cmp -s $(@D)/patch.tcl.new $(@D)/patch.tcl; then \
	  rm $@.new $(@D)/patch.tcl.new; else mv $(@D)/patch.tcl.new $(@D)/patch.tcl; mv $@.new $@; fi

$(ECO_BASE)/6_final.v: $(ECO_BASE)/6_final.odb
	test -f $@

# Only the top make resynthesises: the sub-makes of the synthesis and the
# GDS run with another FLOW_VARIANT, which their own sub-makes would inherit.
ifeq ($(FLOW_VARIANT),base)
$(ECO_SYNTH)/1_2_yosys.v: FORCE
	$(MAKE) --no-print-directory eco-synth
endif

# The patch placed among locked cells
$(ECO_RESULTS)/6_1_eco.odb: $(ECO_RESULTS)/patch.json $(ECO_BASE)/6_final.odb $(ECO_STAMPS)/eco_place.sha256
	mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	set -o pipefail; ECO_START=$(ECO_BASE)/6_final.odb ECO_PATCH=$(ECO_RESULTS)/patch.tcl \
	  FLOW_RESULTS=$(ECO_RESULTS) FLOW_REPORTS=$(ECO_REPORTS) ECO_PREFIX=eco1 \
	  openroad -no_init -exit -threads $(ECO_THREADS) eco/place.tcl 2>&1 | tee $(ECO_LOGS)/6_1_eco.log

# Route of the patched database
# Only the touched nets are routed, with the kept nets whose wires lie over
# or beside the new cells and any that the router's markers name; every
# other wire stays as the release routed it (eco/route.tcl). Antenna rounds
# and the router's rule check of the whole chip follow.
$(eval $(call eco_stamp,eco_route,flow/setup.tcl eco/route.tcl eco/route_ring.tcl))

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_eco.odb $(ECO_STAMPS)/eco_route.sha256
	set -o pipefail; ECO_START=$(ECO_RESULTS)/6_1_eco.odb ECO_NETS=$(ECO_RESULTS)/6_1_eco_nets.txt \
	  ECO_CELLS=$(ECO_RESULTS)/6_1_eco_cells.txt FLOW_RESULTS=$(ECO_RESULTS) FLOW_REPORTS=$(ECO_REPORTS) \
	  openroad -no_init -exit -threads $(ECO_THREADS) eco/route.tcl 2>&1 | tee $(ECO_LOGS)/6_2_route.log

# Bench runs of the ECO level outside the sign-off set: the FAIL_COLUMNS run
# (the design file holds twelve runs, the most that sign-off takes) and the
# end-of-block regression, both on the patched RTL and testbench
ECO_BENCH_VARS = BENCH_DESIGN=eco/design.json BENCH_TB_DIR=$(ECO_SRC)/tb BENCH_BUILD=build/bench/eco1

.PHONY: check-fail-columns check-fail-columns-fault check-eco-end-of-block bench-fail-columns

check-fail-columns: eco-src
	$(MAKE) --no-print-directory bench-fail-columns $(ECO_BENCH_VARS) FAIL_COLUMNS_RTL=$(ECO_SRC)/rtl

# The run must fail on the frozen RTL, where 0x13 reads 0
check-fail-columns-fault: eco-src
	! $(MAKE) --no-print-directory bench-fail-columns $(ECO_BENCH_VARS) FAIL_COLUMNS_RTL=rtl \
	  BENCH_BUILD=build/bench/eco1-frozen BENCH_RTL_FILES="$(wildcard rtl/*.sv)"
	@echo "$@: PASS, the run fails on the frozen RTL"

check-eco-end-of-block: eco-src
	$(MAKE) --no-print-directory check-end-of-block $(ECO_BENCH_VARS)

FAIL_COLUMNS_RTL ?= $(ECO_SRC)/rtl
bench-fail-columns:
	rm -rf $(BENCH_BUILD)/fail_columns
	mkdir -p $(BENCH_BUILD)/fail_columns
	$(call bench_build,$(FAIL_COLUMNS_RTL),$(BENCH_BUILD)/fail_columns)
	$(call bench_run,fail_columns,$(BENCH_BUILD)/fail_columns)
	@status=$$(cat $(BENCH_BUILD)/fail_columns/fail_columns.status); \
	log=$(BENCH_BUILD)/fail_columns/fail_columns.log; \
	if [ "$$status" = 124 ]; then echo "$@: FAIL, time-out after $(BENCH_TIMEOUT) s"; exit 1; fi; \
	if [ "$$status" != 0 ]; then echo "$@: FAIL, bench exit status $$status (log $$log)"; exit 1; fi; \
	if grep -q "^BENCH FAIL" $$log || [ "$$(grep '^BENCH' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	  echo "$@: FAIL, no BENCH PASS at the end (log $$log)"; exit 1; \
	fi; \
	grep "fail_columns:" $$log | head -n 12; \
	echo "$@: PASS"

# The FAIL_COLUMNS run at gate level: the testbench of the ECO level on the
# ECO's final netlist, with cell models from the kit's Liberty (as the scan
# shift check makes them) and the pads' and clock gates' models
GATES_NETLIST ?= $(ECO_RESULTS)/6_final.v
GATES_BUILD ?= build/bench/eco1-gates
GATES_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: check-fail-columns-gates check-fail-columns-gates-fault bench-gates

check-fail-columns-gates: eco-src
	$(MAKE) --no-print-directory bench-gates $(ECO_BENCH_VARS)

# The run must fail on release 1.1's netlist
check-fail-columns-gates-fault: eco-src
	! $(MAKE) --no-print-directory bench-gates $(ECO_BENCH_VARS) GATES_NETLIST=$(ECO_BASE)/6_final.v \
	  GATES_BUILD=build/bench/eco1-gates-frozen
	@echo "$@: PASS, the run fails on release 1.1's netlist"

bench-gates: BENCH_CELLS = scripts/scan_shift/pads.v scripts/scan_shift/clock_gates.v $(GATES_BUILD)/cells_liberty.v
bench-gates: BENCH_RTL_FILES = $(GATES_NETLIST)
bench-gates:
	@test -f $(GATES_NETLIST) || { echo "$@: FAIL, no netlist $(GATES_NETLIST)"; exit 1; }
	rm -rf $(GATES_BUILD)
	mkdir -p $(GATES_BUILD)
	python3 -c 'import sys, pathlib; sys.path.insert(0, "scripts/scan_shift"); import scan_shift; \
	  scan_shift.liberty_models("$(GATES_LIBERTY)", pathlib.Path("$(GATES_BUILD)"))'
	$(call bench_build,$(GATES_BUILD),$(GATES_BUILD),)
	$(call bench_run,fail_columns,$(GATES_BUILD))
	@status=$$(cat $(GATES_BUILD)/fail_columns.status); \
	log=$(GATES_BUILD)/fail_columns.log; \
	if [ "$$status" = 124 ]; then echo "$@: FAIL, time-out after $(BENCH_TIMEOUT) s"; exit 1; fi; \
	if [ "$$status" != 0 ]; then echo "$@: FAIL, bench exit status $$status (log $$log)"; exit 1; fi; \
	if grep -q "^BENCH FAIL" $$log || [ "$$(grep '^BENCH' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	  grep -m 3 "^BENCH FAIL" $$log; echo "$@: FAIL, no BENCH PASS at the end (log $$log)"; exit 1; \
	fi; \
	echo "$@: PASS on $(GATES_NETLIST)"


# ECO 2 on release 1.2: the patch of eco/eco2.patch on ECO 1's routed
# database, placed and routed by the same scripts
ECO2_SRC = build/eco2/src
ECO2_PATCHES = $(ECO_PATCHES) eco/eco2.patch
ECO2_TB_PATCHES = $(ECO_TB_PATCHES) eco/eco2_tb.patch
ECO2_SYNTH = $(FLOW_WORK)/results/ihp-sg13g2/lamphun/eco2rtl
ECO2_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lamphun/eco2
ECO2_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/lamphun/eco2
ECO2_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/lamphun/eco2
ECO2_STAMPS = $(ECO2_RESULTS)/stamps

.PHONY: eco2-src eco2-synth eco2-final eco2-gds

eco2-src:
	rm -rf $(ECO2_SRC).new
	mkdir -p $(ECO2_SRC).new
	cp -r rtl tb $(ECO2_SRC).new/
	for patch in $(ECO2_PATCHES) $(ECO2_TB_PATCHES); do \
	  patch -p1 -s -d $(ECO2_SRC).new < $$patch || exit 1; \
	done
	mkdir -p $(ECO2_SRC)
	rsync -rc --delete $(ECO2_SRC).new/ $(ECO2_SRC)/
	rm -rf $(ECO2_SRC).new

eco2-synth: eco2-src
	$(MAKE) --no-print-directory flow-synth FLOW_VARIANT=eco2rtl \
	  FLOW_RTL="$(sort $(patsubst rtl/%,$(CURDIR)/$(ECO2_SRC)/rtl/%,$(wildcard rtl/*.sv)))"

eco2-final: $(ECO2_RESULTS)/6_final.odb

eco2-gds: eco2-final
	$(MAKE) --no-print-directory flow-gds GDS_ODB=$(ECO2_RESULTS)/6_final.odb GDS_RESULTS=$(ECO2_RESULTS) \
	  GDS_WORK=$(CURDIR)/build/gds/eco2

$(eval $(call eco_stamp,eco_patch,eco/patch.py,$(ECO2_STAMPS)))
$(eval $(call eco_stamp,eco_place,flow/setup.tcl eco/place.tcl,$(ECO2_STAMPS)))
$(eval $(call eco_stamp,eco_route,flow/setup.tcl eco/route.tcl eco/route_ring.tcl,$(ECO2_STAMPS)))

$(ECO2_RESULTS)/patch.json: $(ECO_RESULTS)/6_final.v $(ECO2_SYNTH)/1_2_yosys.v $(ECO2_STAMPS)/eco_patch.sha256
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS)
	set -o pipefail; python3 eco/patch.py --prefix eco2 $(ECO_RESULTS)/6_final.v $(ECO2_SYNTH)/1_2_yosys.v $@.new \
	  $(ECO_LIBERTY) 2>&1 | tee $(ECO2_LOGS)/6_0_patch.log
	if cmp -s $@.new $@ && cmp -s $(@D)/patch.tcl.new $(@D)/patch.tcl; then \
	  rm $@.new $(@D)/patch.tcl.new; else mv $(@D)/patch.tcl.new $(@D)/patch.tcl; mv $@.new $@; fi

$(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.odb
	test -f $@

ifeq ($(FLOW_VARIANT),base)
$(ECO2_SYNTH)/1_2_yosys.v: FORCE
	$(MAKE) --no-print-directory eco2-synth
endif

$(ECO2_RESULTS)/6_1_eco.odb: $(ECO2_RESULTS)/patch.json $(ECO_RESULTS)/6_final.odb $(ECO2_STAMPS)/eco_place.sha256
	mkdir -p $(ECO2_LOGS) $(ECO2_REPORTS)
	set -o pipefail; ECO_START=$(ECO_RESULTS)/6_final.odb ECO_PATCH=$(ECO2_RESULTS)/patch.tcl \
	  FLOW_RESULTS=$(ECO2_RESULTS) FLOW_REPORTS=$(ECO2_REPORTS) ECO_PREFIX=eco2 \
	  openroad -no_init -exit -threads $(ECO_THREADS) eco/place.tcl 2>&1 | tee $(ECO2_LOGS)/6_1_eco.log

$(ECO2_RESULTS)/6_final.odb: $(ECO2_RESULTS)/6_1_eco.odb $(ECO2_STAMPS)/eco_route.sha256
	set -o pipefail; ECO_START=$(ECO2_RESULTS)/6_1_eco.odb ECO_NETS=$(ECO2_RESULTS)/6_1_eco_nets.txt \
	  ECO_CELLS=$(ECO2_RESULTS)/6_1_eco_cells.txt FLOW_RESULTS=$(ECO2_RESULTS) FLOW_REPORTS=$(ECO2_REPORTS) \
	  openroad -no_init -exit -threads $(ECO_THREADS) eco/route.tcl 2>&1 | tee $(ECO2_LOGS)/6_2_route.log

# ECO 2's bench runs: each passes on the patched RTL and testbench, and
# fails on release 1.2's RTL with that testbench, first for the reason that
# its repair removes
ECO2_RUNS = replay_header header_vote test_mode_entry playback_reset deframe_start ingest_reset_first
ECO2_BENCH_VARS = BENCH_DESIGN=eco/eco2_design.json BENCH_TB_DIR=$(ECO2_SRC)/tb
ECO2_BENCH = build/bench/eco2
ECO2_FAULT_BENCH = build/bench/eco2-release-1.2

.PHONY: check-eco2 check-eco2-fault bench-eco2 bench-eco2-fault

check-eco2: eco2-src
	$(MAKE) --no-print-directory bench-eco2 $(ECO2_BENCH_VARS) BENCH_BUILD=$(ECO2_BENCH)

check-eco2-fault: eco-src eco2-src
	$(MAKE) --no-print-directory bench-eco2-fault $(ECO2_BENCH_VARS) BENCH_BUILD=$(ECO2_FAULT_BENCH) \
	  BENCH_RTL_FILES="$(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')"

bench-eco2:
	rm -rf $(BENCH_BUILD)
	mkdir -p $(BENCH_BUILD)
	$(call bench_build,$(ECO2_SRC)/rtl,$(BENCH_BUILD))
	@status=0; for run in $(ECO2_RUNS); do \
	  start=$$(date +%s); \
	  timeout $(BENCH_TIMEOUT) $(BENCH_BUILD)/obj/bench +verilator+seed+1 +test=$$run +period_ns=8.474 \
	    > $(BENCH_BUILD)/$$run.log 2>&1; code=$$?; \
	  last=$$(grep '^BENCH' $(BENCH_BUILD)/$$run.log | tail -n 1); \
	  if [ $$code = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(BENCH_BUILD)/$$run.log; then \
	    echo "$@: +test=$$run PASS in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "$@: +test=$$run FAIL, exit $$code: $$(grep -m 1 '^BENCH FAIL' $(BENCH_BUILD)/$$run.log)"; status=1; \
	  fi; \
	done; \
	if [ $$status != 0 ]; then echo "check-eco2: FAIL"; exit 1; fi; echo "check-eco2: PASS"

bench-eco2-fault:
	rm -rf $(BENCH_BUILD)
	mkdir -p $(BENCH_BUILD)
	$(call bench_build,$(ECO_SRC)/rtl,$(BENCH_BUILD))
	@status=0; \
	$(foreach run,$(ECO2_RUNS),reason='$(ECO2_REASON_$(run))'; \
	  timeout $(BENCH_TIMEOUT) $(BENCH_BUILD)/obj/bench +verilator+seed+1 +test=$(run) +period_ns=8.474 \
	    > $(BENCH_BUILD)/$(run).log 2>&1; \
	  first=$$(grep -m 1 '^BENCH FAIL' $(BENCH_BUILD)/$(run).log); \
	  if [ -z "$$reason" ]; then echo "$@: no expected reason for +test=$(run)"; status=1; \
	  elif grep -q '^BENCH PASS' $(BENCH_BUILD)/$(run).log || [ -z "$$first" ]; then \
	    echo "$@: +test=$(run) does not fail on release 1.2's RTL"; status=1; \
	  elif ! echo "$$first" | grep -q -F "$$reason"; then \
	    echo "$@: +test=$(run) fails first for another reason: $$first"; status=1; \
	  else echo "$@: +test=$(run) fails: $$first"; fi;) \
	if [ $$status != 0 ]; then echo "check-eco2-fault: FAIL"; exit 1; fi; \
	echo "check-eco2-fault: PASS, every run fails on release 1.2's RTL for the reason expected"
