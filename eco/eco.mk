# ECO 1 on release 1.1: FAIL_COLUMNS at 0x13
#
#   make eco-src       the patched RTL and testbench in build/eco/src
#   make eco-synth     the patched RTL synthesised as flow variant eco
#   make eco-final     the patch on release 1.1's routed database (variant eco1)
#   make eco-gds       its GDS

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
$(ECO_STAMPS)/$(1).sha256: FORCE
	@mkdir -p $(ECO_STAMPS)
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef
$(eval $(call eco_stamp,eco_patch,eco/patch.py))
$(eval $(call eco_stamp,eco_place,flow/setup.tcl eco/eco1.tcl))

# The patch, from release 1.1's final netlist and the resynthesised RTL
$(ECO_RESULTS)/patch.json: $(ECO_BASE)/6_final.v $(ECO_SYNTH)/1_2_yosys.v $(ECO_STAMPS)/eco_patch.sha256
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	set -o pipefail; python3 eco/patch.py $(ECO_BASE)/6_final.v $(ECO_SYNTH)/1_2_yosys.v $@ \
	  $(ECO_LIBERTY) 2>&1 | tee $(ECO_LOGS)/6_0_patch.log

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
	  FLOW_RESULTS=$(ECO_RESULTS) FLOW_REPORTS=$(ECO_REPORTS) \
	  openroad -no_init -exit -threads $(ECO_THREADS) eco/eco1.tcl 2>&1 | tee $(ECO_LOGS)/6_1_eco.log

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
