# Bench runs outside the sign-off set, built with Verilator from rtl/ and tb/
#
#   make check-end-of-block
#   make check-end-of-block-fault

BENCH_BUILD ?= build/bench
BENCH_JOBS ?= 3
BENCH_TIMEOUT ?= 300
BENCH_SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
BENCH_CELLS = scripts/scan_shift/pads.v scripts/scan_shift/clock_gates.v scripts/bench/cells.v
BENCH_DESIGN ?= design.json
BENCH_TB_DIR ?= tb
BENCH_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))')
BENCH_TB_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))')
BENCH_FLAGS = --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
  --top-module lamphun_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000

.PHONY: check-end-of-block check-end-of-block-fault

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
	  $(patsubst rtl/%,$(1)/%,$(BENCH_RTL_FILES)) $(BENCH_TB_FILES) > $(2)/build.log 2>&1 \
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
check-end-of-block:
	rm -rf $(END_OF_BLOCK)
	mkdir -p $(END_OF_BLOCK)
	$(call bench_build,rtl,$(END_OF_BLOCK))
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
check-end-of-block-fault:
	rm -rf $(MUTANT_100)
	mkdir -p $(MUTANT_100)
	cp -r rtl $(MUTANT_100)/rtl
	patch -s -p1 -d $(MUTANT_100) < scripts/bench/mutant_100.patch
	! cmp -s rtl/stripe_manager.sv $(MUTANT_100)/rtl/stripe_manager.sv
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
