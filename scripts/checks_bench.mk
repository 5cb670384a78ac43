# Bench runs outside the sign-off set, built with Verilator from the
# release's RTL and testbench ($(RELEASE_SRC))
#
#   make check-end-of-block       column 0's page 63 fails and the recording passes stripe 128
#   make check-end-of-block-fault the same run on control mutant 100 must fail
#   make check-fail-columns       the FAIL_COLUMNS run
#   make check-fail-columns-gates the same run on the routed netlist
#   make check-eco2               the runs of ECO 2's repairs
#   make check-eco2-fault         the same runs on release 1.2's RTL must each fail for its own reason
#   make check-runs-gates         ECO 2's and ECO 3's runs and the idle map read on the routed netlist
#   make check-end-of-block-gates the end of a block on the routed netlist (about 40 minutes)
#   make check-eco2-gates-fault   ECO 2's runs on release 1.2's synthesised netlist must each fail
#   make check-eco3               the run of ECO 3's repair
#   make check-eco3-fault         the same run on release 1.3's RTL must fail for its reason
#   make check-badmap-read        an idle BADMAP_DATA read after a failed recording start

BENCH_BUILD ?= build/bench
BENCH_JOBS ?= 3
BENCH_TIMEOUT ?= 300
BENCH_SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
BENCH_CELLS = scripts/scan_shift/pads.v scripts/scan_shift/clock_gates.v scripts/bench/cells.v
BENCH_DESIGN ?= design.json
BENCH_TB_DIR ?= $(RELEASE_SRC)/tb
BENCH_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))')
BENCH_TB_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))')
BENCH_FLAGS = --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
  --top-module lamphun_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000

.PHONY: check-end-of-block check-end-of-block-fault check-fail-columns check-fail-columns-gates bench-gates \
  check-eco2 check-eco2-fault check-eco3 check-eco3-fault check-runs-gates check-end-of-block-gates check-eco2-gates-fault check-badmap-read

# Bench build from the RTL in folder $(1) into folder $(2)
define bench_build
	@test -n "$(PDK_ROOT)" || { echo "$@: FAIL, PDK_ROOT is not set"; exit 1; }
	@for tool in verilator python3 timeout patch; do \
	  command -v $$tool > /dev/null || { echo "$@: FAIL, $$tool not found"; exit 1; }; \
	done
	@for model in $(BENCH_SRAM_MODELS); do \
	  test -f $$model || { echo "$@: FAIL, no SRAM model $$model"; exit 1; }; \
	done
	@start=$$(date +%s); \
	verilator $(BENCH_FLAGS) --Mdir $(2)/obj -I$(BENCH_TB_DIR) -I$(1) -I. $(BENCH_SRAM_MODELS) $(BENCH_CELLS) \
	  $(patsubst $(RELEASE_SRC)/rtl/%,$(1)/%,$(BENCH_RTL_FILES)) $(BENCH_TB_FILES) > $(2)/build.log 2>&1 \
	  && python3 scripts/bench/plain_process.py $(2)/obj >> $(2)/build.log 2>&1 \
	  && make -s -C $(2)/obj -f Vbench.mk -j $(BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  >> $(2)/build.log 2>&1 \
	  || { tail -n 20 $(2)/build.log; echo "$@: FAIL, bench build failed (log $(2)/build.log)"; exit 1; }; \
	echo "$@: bench built in $$(( $$(date +%s) - start )) s"
endef

# Run +test=$(1) of the bench in folder $(2). A time-out ends with exit
# status 124 in $(2)/$(1).status.
define bench_run
	@start=$$(date +%s); \
	timeout $(BENCH_TIMEOUT) $(2)/obj/bench +verilator+seed+1 +test=$(1) +period_ns=8.474 \
	  > $(2)/$(1).log 2>&1; \
	echo $$? > $(2)/$(1).status; \
	echo "$@: +test=$(1) ran $$(( $$(date +%s) - start )) s with exit status $$(cat $(2)/$(1).status)"
	@grep -E "^BENCH|walltime" $(2)/$(1).log | head -n 20 || true
endef

# Column 0's page 63 fails, and the recording runs past stripe 128
END_OF_BLOCK = $(BENCH_BUILD)/end_of_block
check-end-of-block: release-src
	rm -rf $(END_OF_BLOCK)
	mkdir -p $(END_OF_BLOCK)
	$(call bench_build,$(RELEASE_SRC)/rtl,$(END_OF_BLOCK))
	$(call bench_run,end_of_block,$(END_OF_BLOCK))
	@status=$$(cat $(END_OF_BLOCK)/end_of_block.status); \
	log=$(END_OF_BLOCK)/end_of_block.log; \
	if [ "$$status" = 124 ]; then echo "$@: FAIL, time-out after $(BENCH_TIMEOUT) s"; exit 1; fi; \
	if [ "$$status" != 0 ]; then echo "$@: FAIL, bench exit status $$status (log $$log)"; exit 1; fi; \
	if grep -q "^BENCH FAIL" $$log || [ "$$(grep '^BENCH' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	  echo "$@: FAIL, no BENCH PASS at the end (log $$log)"; exit 1; \
	fi; \
	echo "$@: PASS"

# The same run on control mutant 100 must fail at stripe 128, where column 0
# programs page 0 of the block it is already in, and for no earlier reason
MUTANT_100 = $(BENCH_BUILD)/mutant_100
MUTANT_100_REASON = column 0: program of block 18 page 0, which is not erased
check-end-of-block-fault: release-src
	rm -rf $(MUTANT_100)
	mkdir -p $(MUTANT_100)
	cp -r $(RELEASE_SRC)/rtl $(MUTANT_100)/rtl
	patch -s -p1 -d $(MUTANT_100) < scripts/bench/mutant_100.patch
	! cmp -s $(RELEASE_SRC)/rtl/stripe_manager.sv $(MUTANT_100)/rtl/stripe_manager.sv
	$(call bench_build,$(MUTANT_100)/rtl,$(MUTANT_100))
	$(call bench_run,end_of_block,$(MUTANT_100))
	@status=$$(cat $(MUTANT_100)/end_of_block.status); \
	log=$(MUTANT_100)/end_of_block.log; \
	if [ "$$status" = 124 ]; then echo "$@: FAIL, time-out after $(BENCH_TIMEOUT) s"; exit 1; fi; \
	if grep -q "^BENCH PASS" $$log; then echo "$@: FAIL, the run passes on mutant 100"; exit 1; fi; \
	if ! grep -m 1 "^BENCH FAIL" $$log | grep -q -F "$(MUTANT_100_REASON)"; then \
	  echo "$@: FAIL, the run does not fail first with: $(MUTANT_100_REASON) (log $$log)"; exit 1; \
	fi; \
	echo "$@: PASS, the run fails on mutant 100 with: $$(grep -m 1 '^BENCH FAIL' $$log)"

# A run of the bench in folder $(2) that must end with BENCH PASS
define bench_expect_pass
	@status=$$(cat $(2)/$(1).status); log=$(2)/$(1).log; \
	if [ "$$status" = 124 ]; then echo "$@: FAIL, +test=$(1) timed out after $(BENCH_TIMEOUT) s"; exit 1; fi; \
	if [ "$$status" != 0 ]; then echo "$@: FAIL, +test=$(1) exit status $$status (log $$log)"; exit 1; fi; \
	if grep -q "^BENCH FAIL" $$log || [ "$$(grep '^BENCH' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	  grep -m 3 "^BENCH FAIL" $$log; echo "$@: FAIL, +test=$(1) has no BENCH PASS at the end (log $$log)"; exit 1; \
	fi
endef

# Runs $(1) of the bench in folder $(2), each of which must end with BENCH PASS
define bench_runs_pass
	@status=0; for run in $(1); do \
	  start=$$(date +%s); \
	  timeout $(BENCH_TIMEOUT) $(2)/obj/bench +verilator+seed+1 +test=$$run +period_ns=8.474 > $(2)/$$run.log 2>&1; \
	  code=$$?; last=$$(grep '^BENCH' $(2)/$$run.log | tail -n 1); \
	  if [ $$code = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(2)/$$run.log; then \
	    echo "$@: +test=$$run PASS in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "$@: +test=$$run FAIL, exit $$code: $$(grep -m 1 -E '^BENCH FAIL|Error' $(2)/$$run.log)"; status=1; \
	  fi; \
	done; \
	if [ $$status != 0 ]; then echo "$@: FAIL"; exit 1; fi
endef

# Runs $(1) of the bench in folder $(2), $(BENCH_JOBS) at a time, each of
# which must end with BENCH PASS
define bench_runs_pass_jobs
	@printf '%s\n' $(1) | xargs -P $(BENCH_JOBS) -I RUN sh -c 'start=$$(date +%s); \
	  timeout $(BENCH_TIMEOUT) $(2)/obj/bench +verilator+seed+1 +test=RUN +period_ns=8.474 > $(2)/RUN.log 2>&1; \
	  echo "$$? $$(( $$(date +%s) - start ))" > $(2)/RUN.status'
	@status=0; for run in $(1); do \
	  if [ ! -f $(2)/$$run.status ]; then echo "$@: +test=$$run FAIL, did not run"; status=1; continue; fi; \
	  read code secs < $(2)/$$run.status; last=$$(grep '^BENCH' $(2)/$$run.log | tail -n 1); \
	  if [ "$$code" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(2)/$$run.log; then \
	    echo "$@: +test=$$run PASS in $$secs s"; \
	  else \
	    echo "$@: +test=$$run FAIL, exit $$code: $$(grep -m 1 -E '^BENCH FAIL|Error' $(2)/$$run.log)"; status=1; \
	  fi; \
	done; \
	if [ $$status != 0 ]; then echo "$@: FAIL"; exit 1; fi
endef

# The FAIL_COLUMNS run, which the sign-off bench leaves out (it holds
# twelve runs at most)
FAIL_COLUMNS_BENCH = $(BENCH_BUILD)/fail_columns
check-fail-columns: release-src
	rm -rf $(FAIL_COLUMNS_BENCH)
	mkdir -p $(FAIL_COLUMNS_BENCH)
	$(call bench_build,$(RELEASE_SRC)/rtl,$(FAIL_COLUMNS_BENCH))
	$(call bench_run,fail_columns,$(FAIL_COLUMNS_BENCH))
	$(call bench_expect_pass,fail_columns,$(FAIL_COLUMNS_BENCH))
	@grep "fail_columns:" $(FAIL_COLUMNS_BENCH)/fail_columns.log | head -n 12; echo "$@: PASS"

# The same run at gate level: the routed netlist with cell models from the
# kit's Liberty (as the scan shift check makes them) and the pads' and
# clock gates' models
GATES_NETLIST ?= $(FLOW_WORK)/results/ihp-sg13g2/lamphun/base/6_final.v
GATES_BUILD ?= $(BENCH_BUILD)/gates
GATES_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
GATES_RUNS ?= fail_columns

check-fail-columns-gates: release-src
	$(MAKE) --no-print-directory bench-gates

bench-gates: BENCH_CELLS = scripts/scan_shift/pads.v scripts/scan_shift/clock_gates.v $(GATES_BUILD)/cells_liberty.v
bench-gates: BENCH_RTL_FILES = $(GATES_NETLIST)
bench-gates:
	@test -f $(GATES_NETLIST) || { echo "$@: FAIL, no netlist $(GATES_NETLIST)"; exit 1; }
	rm -rf $(GATES_BUILD)
	mkdir -p $(GATES_BUILD)
	python3 -c 'import sys, pathlib; sys.path.insert(0, "scripts/scan_shift"); import scan_shift; \
	  scan_shift.liberty_models("$(GATES_LIBERTY)", pathlib.Path("$(GATES_BUILD)"))'
	$(call bench_build,$(GATES_BUILD),$(GATES_BUILD))
	$(call bench_runs_pass_jobs,$(GATES_RUNS),$(GATES_BUILD))
	@echo "$@: PASS on $(GATES_NETLIST) ($(GATES_RUNS))"

# An idle BADMAP_DATA read after a failed recording start, with column 0
# bad over 160 map words; with the allocator's unused lookup started by the
# recording (mutant 13 of the sign-off draw) the read returns the old bit
BADMAP_READ_BENCH = $(BENCH_BUILD)/badmap_idle_read
check-badmap-read: release-src
	rm -rf $(BADMAP_READ_BENCH)
	mkdir -p $(BADMAP_READ_BENCH)
	$(call bench_build,$(RELEASE_SRC)/rtl,$(BADMAP_READ_BENCH))
	$(call bench_runs_pass,badmap_idle_read,$(BADMAP_READ_BENCH))
	@echo "$@: PASS"

# ECO 2's runs: each passes on the release's RTL and fails on release
# 1.2's RTL (the frozen RTL with ECO 1's patch alone) with this testbench,
# first for the reason that its repair removes
ECO2_RUNS = replay_header header_vote test_mode_entry playback_reset deframe_start ingest_reset_first
ECO2_REASON_replay_header = replay_header: replay at block 17 page 0 has header L 0
ECO2_REASON_header_vote = header_vote playback: stripe 1 sent wrong
ECO2_REASON_test_mode_entry = Assertion failed in lamphun_tb.dut.u_core.u_flash_bus
ECO2_REASON_playback_reset = output resumed with frame 3 instead of 1
ECO2_REASON_deframe_start = and the recording begins with a frame never sent
ECO2_REASON_ingest_reset_first = is not recorded padded
ECO2_BENCH = $(BENCH_BUILD)/eco2
ECO2_FAULT = $(BENCH_BUILD)/eco2_release_1_2

# The runs outside the sign-off set at gate level, as
# check-fail-columns-gates runs FAIL_COLUMNS: ECO 2's six, ECO 3's and the
# idle map read, on the routed netlist with cell models from the kit's Liberty, in a
# folder of their own; test_mode_entry there checks the pins and the return
# to func, since the netlist has no assertion. The end of a block takes
# about half an hour there, so check-end-of-block-gates runs it alone,
# outside make signoff.
check-runs-gates: release-src
	$(MAKE) --no-print-directory bench-gates GATES_BUILD=$(BENCH_BUILD)/runs_gates \
	  GATES_RUNS="$(ECO2_RUNS) $(ECO3_RUNS) badmap_idle_read" BENCH_TIMEOUT=1200

check-end-of-block-gates: release-src
	$(MAKE) --no-print-directory bench-gates GATES_BUILD=$(BENCH_BUILD)/end_of_block_gates \
	  GATES_RUNS=end_of_block BENCH_TIMEOUT=3600

# The gate-level runs on release 1.2's RTL (the frozen RTL with ECO 1's
# patch alone), synthesised by the flow's synthesis as variant release_1_2:
# each run but test_mode_entry, whose repair changes no gate, must fail
# first for the reason that its repair removes
ECO2_GATES_FAULT = $(BENCH_BUILD)/eco2_gates_release_1_2
ECO2_GATES_FAULT_RUNS = $(filter-out test_mode_entry,$(ECO2_RUNS))
ECO2_GATES_FAULT_NETLIST = $(FLOW_WORK)/results/ihp-sg13g2/lamphun/release_1_2/1_2_yosys.v
check-eco2-gates-fault: release-src
	rm -rf $(ECO2_GATES_FAULT)/rtl
	mkdir -p $(ECO2_GATES_FAULT)
	cp -r rtl $(ECO2_GATES_FAULT)/rtl
	patch -s -p1 -d $(ECO2_GATES_FAULT) < eco/fail_columns.patch
	$(MAKE) --no-print-directory flow-synth FLOW_VARIANT=release_1_2 \
	  FLOW_RTL="$(sort $(patsubst rtl/%,$(CURDIR)/$(ECO2_GATES_FAULT)/rtl/%,$(wildcard rtl/*.sv)))"
	-$(MAKE) --no-print-directory bench-gates GATES_NETLIST=$(ECO2_GATES_FAULT_NETLIST) GATES_BUILD=$(ECO2_GATES_FAULT)/gates \
	  GATES_RUNS="$(ECO2_GATES_FAULT_RUNS)"
	@test -x $(ECO2_GATES_FAULT)/gates/obj/bench || { echo "$@: FAIL, no gate-level bench was built"; exit 1; }; \
	status=0; \
	$(foreach run,$(ECO2_GATES_FAULT_RUNS),log=$(ECO2_GATES_FAULT)/gates/$(run).log; \
	  first=$$(grep -m 1 '^BENCH FAIL' $$log); \
	  if [ ! -f $$log ]; then echo "$@: +test=$(run) did not run"; status=1; \
	  elif grep -q '^BENCH PASS' $$log || [ -z "$$first" ]; then \
	    echo "$@: +test=$(run) does not fail on release 1.2's netlist"; status=1; \
	  elif ! echo "$$first" | grep -q -F '$(ECO2_REASON_$(run))'; then \
	    echo "$@: +test=$(run) fails for another reason: $$first"; status=1; \
	  else echo "$@: +test=$(run) fails as expected: $$first"; fi;) \
	exit $$status
	@echo "$@: PASS, $(words $(ECO2_GATES_FAULT_RUNS)) runs fail on release 1.2's netlist"

check-eco2: release-src
	rm -rf $(ECO2_BENCH)
	mkdir -p $(ECO2_BENCH)
	$(call bench_build,$(RELEASE_SRC)/rtl,$(ECO2_BENCH))
	$(call bench_runs_pass,$(ECO2_RUNS),$(ECO2_BENCH))
	@echo "$@: PASS, $(words $(ECO2_RUNS)) runs"

# Runs $(1) of the bench in folder $(2), on the RTL of release $(3), each of
# which must fail first with its reason $(4)_REASON_<run>
define bench_runs_fail
	@status=0; \
	$(foreach run,$(1),timeout $(BENCH_TIMEOUT) $(2)/obj/bench +verilator+seed+1 +test=$(run) \
	    +period_ns=8.474 > $(2)/$(run).log 2>&1; \
	  first=$$(grep -m 1 -E '^BENCH FAIL|Assertion failed' $(2)/$(run).log); \
	  if grep -q '^BENCH PASS' $(2)/$(run).log || [ -z "$$first" ]; then \
	    echo "$@: +test=$(run) does not fail on release $(3)'s RTL"; status=1; \
	  elif ! echo "$$first" | grep -q -F '$($(4)_REASON_$(run))'; then \
	    echo "$@: +test=$(run) fails first for another reason: $$first"; status=1; \
	  else echo "$@: +test=$(run) fails: $$first"; fi;) \
	if [ $$status != 0 ]; then echo "$@: FAIL"; exit 1; fi; \
	echo "$@: PASS, every run fails on release $(3)'s RTL for the reason expected"
endef

check-eco2-fault: release-src
	rm -rf $(ECO2_FAULT)
	mkdir -p $(ECO2_FAULT)
	cp -r rtl $(ECO2_FAULT)/rtl
	patch -s -p1 -d $(ECO2_FAULT) < eco/fail_columns.patch
	$(call bench_build,$(ECO2_FAULT)/rtl,$(ECO2_FAULT))
	$(call bench_runs_fail,$(ECO2_RUNS),$(ECO2_FAULT),1.2,ECO2)

# ECO 3's run: it passes on the release's RTL and fails on release 1.3's
# RTL (the frozen RTL with the patches of ECO 1 and ECO 2) with this
# testbench, first for the reason that its repair removes
ECO3_RUNS = header_two_lost
ECO3_REASON_header_two_lost = header_two_lost playback mask 0x06: 8 of 40 frames played
ECO3_BENCH = $(BENCH_BUILD)/eco3
ECO3_FAULT = $(BENCH_BUILD)/eco3_release_1_3

check-eco3: release-src
	rm -rf $(ECO3_BENCH)
	mkdir -p $(ECO3_BENCH)
	$(call bench_build,$(RELEASE_SRC)/rtl,$(ECO3_BENCH))
	$(call bench_runs_pass,$(ECO3_RUNS),$(ECO3_BENCH))
	@echo "$@: PASS, $(words $(ECO3_RUNS)) run"

check-eco3-fault: release-src
	rm -rf $(ECO3_FAULT)
	mkdir -p $(ECO3_FAULT)
	cp -r rtl $(ECO3_FAULT)/rtl
	patch -s -p1 -d $(ECO3_FAULT) < eco/fail_columns.patch
	patch -s -p1 -d $(ECO3_FAULT) < eco/eco2.patch
	$(call bench_build,$(ECO3_FAULT)/rtl,$(ECO3_FAULT))
	$(call bench_runs_fail,$(ECO3_RUNS),$(ECO3_FAULT),1.3,ECO3)
