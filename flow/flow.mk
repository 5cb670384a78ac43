# Physical flow of lamphun: ORFS synthesis, then the stages in flow/*.tcl.
# Each stage reads the database of the stage before from $(FLOW_RESULTS).

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_THREADS ?= 6
FLOW_VARIANT ?= base
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lamphun/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/lamphun/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/lamphun/$(FLOW_VARIANT)
FLOW_SDC ?= $(CURDIR)/constraints/func.sdc
FLOW_RTL ?= $(sort $(patsubst rtl/%,$(CURDIR)/$(RELEASE_SRC)/rtl/%,$(wildcard rtl/*.sv)))
FLOW_REPAIR_TIMING ?= 1

export FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
export FLOW_RESULTS FLOW_REPORTS FLOW_SDC FLOW_REPAIR_TIMING
export NUM_CORES = $(FLOW_THREADS)
export TMPDIR = /tmp

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) \
  SDC_FILE=$(FLOW_SDC) VERILOG_FILES="$(FLOW_RTL)"

# One OpenROAD session per stage, logged beside ORFS's own logs
define openroad_stage
	mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	set -o pipefail; openroad -no_init -exit -threads $(FLOW_THREADS) flow/$(1).tcl 2>&1 \
	  | tee $(FLOW_LOGS)/$(2).log
endef

# Timing by unit of a saved stage
define stage_report
	FLOW_REPORT_STAGE=$(1) openroad -no_init -exit -threads $(FLOW_THREADS) flow/report_timing.tcl \
	  > $(FLOW_LOGS)/$(1)_report.log 2>&1
endef

SHELL = /bin/bash

.PHONY: flow-synth flow-floorplan flow-macro flow-scan flow-pdn flow-place flow-detail flow-image \
  flow-cts flow-setup flow-hold flow-test-hold flow-grt flow-route flow-eco flow-final

flow-synth: $(FLOW_RESULTS)/1_2_yosys.v
flow-floorplan: $(FLOW_RESULTS)/2_1_floorplan.odb
flow-macro: $(FLOW_RESULTS)/2_2_macro.odb
flow-scan: $(FLOW_RESULTS)/2_3_scan.odb
flow-pdn: $(FLOW_RESULTS)/2_4_pdn.odb
flow-place: $(FLOW_RESULTS)/3_1_global.odb
flow-detail: $(FLOW_RESULTS)/3_2_detail.odb
flow-cts: $(FLOW_RESULTS)/4_1_cts.odb
flow-setup: $(FLOW_RESULTS)/4_2_setup.odb
flow-hold: $(FLOW_RESULTS)/4_3_hold.odb
flow-test-hold: $(FLOW_RESULTS)/4_4_test_hold.odb
flow-grt: $(FLOW_RESULTS)/5_1_grt.odb
flow-route: $(FLOW_RESULTS)/5_2_route.odb
flow-eco: $(FLOW_RESULTS)/5_4_eco_hold.odb
flow-final: $(FLOW_RESULTS)/6_final.odb

# Content stamps
# A stage depends on the hash of its scripts and sources, rewritten only when
# the content changes, so that a fresh checkout over a kept build folder
# reruns only the stages whose inputs differ.
FLOW_STAMPS = $(FLOW_RESULTS)/stamps

define stamp_rule
$(FLOW_STAMPS)/$(1).sha256: FORCE
	@mkdir -p $(FLOW_STAMPS)
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

.PHONY: FORCE
FORCE:

$(eval $(call stamp_rule,synth,$(FLOW_RTL) flow/config.mk))
$(FLOW_STAMPS)/synth.sha256: release-src
$(eval $(call stamp_rule,floorplan,flow/setup.tcl flow/floorplan.tcl $(wildcard constraints/*.sdc)))
$(eval $(call stamp_rule,macro,flow/setup.tcl flow/macro_place.tcl))
$(eval $(call stamp_rule,scan,flow/setup.tcl flow/scan_replace.tcl))
$(eval $(call stamp_rule,pdn,flow/setup.tcl flow/pdn.tcl))
$(eval $(call stamp_rule,place,flow/setup.tcl flow/global_place.tcl flow/scan_stitch.tcl))
$(eval $(call stamp_rule,detail,flow/setup.tcl flow/detail_place.tcl flow/tie_share.tcl flow/report_timing.tcl))
$(eval $(call stamp_rule,cts,flow/setup.tcl flow/cts.tcl))
$(eval $(call stamp_rule,setup,flow/setup.tcl flow/repair_setup.tcl))
$(eval $(call stamp_rule,hold,flow/setup.tcl flow/repair_hold.tcl flow/report_timing.tcl))
$(eval $(call stamp_rule,test_hold,flow/setup.tcl flow/repair_test_hold.tcl constraints/shift.sdc constraints/capture.sdc constraints/chip.sdc))
$(eval $(call stamp_rule,grt,flow/setup.tcl flow/global_route.tcl flow/clock_groups.tcl flow/grt_hold_fast.tcl flow/func_setup_guard.tcl flow/report_timing.tcl constraints/shift.sdc constraints/capture.sdc))
$(eval $(call stamp_rule,route,flow/setup.tcl flow/detail_route.tcl))
$(eval $(call stamp_rule,eco,flow/setup.tcl flow/eco.tcl flow/eco_antenna.tcl flow/clock_groups.tcl))
$(eval $(call stamp_rule,eco_incremental,flow/setup.tcl flow/eco_incremental.tcl))
$(eval $(call stamp_rule,clock_balance,flow/setup.tcl flow/eco_clock_balance.tcl))
$(eval $(call stamp_rule,final,flow/setup.tcl flow/final.tcl))

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/synth.sha256
	$(ORFS) synth

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_STAMPS)/floorplan.sha256
	$(call openroad_stage,floorplan,2_1_floorplan)

$(FLOW_RESULTS)/2_2_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_STAMPS)/macro.sha256
	$(call openroad_stage,macro_place,2_2_macro)

$(FLOW_RESULTS)/2_3_scan.odb: $(FLOW_RESULTS)/2_2_macro.odb $(FLOW_STAMPS)/scan.sha256
	$(call openroad_stage,scan_replace,2_3_scan)

$(FLOW_RESULTS)/2_4_pdn.odb: $(FLOW_RESULTS)/2_3_scan.odb $(FLOW_STAMPS)/pdn.sha256
	$(call openroad_stage,pdn,2_4_pdn)

$(FLOW_RESULTS)/3_1_global.odb: $(FLOW_RESULTS)/2_4_pdn.odb $(FLOW_STAMPS)/place.sha256
	$(call openroad_stage,global_place,3_1_global)

$(FLOW_RESULTS)/3_2_detail.odb: $(FLOW_RESULTS)/3_1_global.odb $(FLOW_STAMPS)/detail.sha256
	$(call openroad_stage,detail_place,3_2_detail)
	$(call stage_report,3_2_detail)

$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_RESULTS)/3_2_detail.odb $(FLOW_STAMPS)/cts.sha256
	$(call openroad_stage,cts,4_1_cts)

$(FLOW_RESULTS)/4_2_setup.odb: $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_STAMPS)/setup.sha256
	$(call openroad_stage,repair_setup,4_2_setup)

$(FLOW_RESULTS)/4_3_hold.odb: $(FLOW_RESULTS)/4_2_setup.odb $(FLOW_STAMPS)/hold.sha256
	$(call openroad_stage,repair_hold,4_3_hold)
	$(call stage_report,4_3_hold)

# Hold of the shift mode's own paths, the chain steps and the scan inputs,
# then of the capture mode's, each at the slow corner and then the fast one
$(FLOW_RESULTS)/4_4_test_hold.odb: $(FLOW_RESULTS)/4_3_hold.odb $(FLOW_STAMPS)/test_hold.sha256
	mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	set -o pipefail; FLOW_TEST_MODE=shift FLOW_TEST_CORNER=slow FLOW_TEST_FROM=4_3_hold FLOW_TEST_TO=4_4_shift_slow \
	  openroad -no_init -exit -threads $(FLOW_THREADS) flow/repair_test_hold.tcl 2>&1 | tee $(FLOW_LOGS)/4_4_shift_slow.log
	set -o pipefail; FLOW_TEST_MODE=shift FLOW_TEST_CORNER=fast FLOW_TEST_FROM=4_4_shift_slow FLOW_TEST_TO=4_4_shift_fast \
	  openroad -no_init -exit -threads $(FLOW_THREADS) flow/repair_test_hold.tcl 2>&1 | tee $(FLOW_LOGS)/4_4_shift_fast.log
	set -o pipefail; FLOW_TEST_MODE=capture FLOW_TEST_CORNER=slow FLOW_TEST_FROM=4_4_shift_fast FLOW_TEST_TO=4_4_capture_slow \
	  openroad -no_init -exit -threads $(FLOW_THREADS) flow/repair_test_hold.tcl 2>&1 | tee $(FLOW_LOGS)/4_4_capture_slow.log
	set -o pipefail; FLOW_TEST_MODE=capture FLOW_TEST_CORNER=fast FLOW_TEST_FROM=4_4_capture_slow FLOW_TEST_TO=4_4_test_hold \
	  openroad -no_init -exit -threads $(FLOW_THREADS) flow/repair_test_hold.tcl 2>&1 | tee $(FLOW_LOGS)/4_4_test_hold.log

# Global route with its repairs at the slow corner, then hold at the fast
# corner on its routes, in func, in shift and in capture
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_4_test_hold.odb $(FLOW_STAMPS)/grt.sha256
	$(call openroad_stage,global_route,5_1_grt_slow)
	set -o pipefail; FLOW_HOLD_MODE=func FLOW_HOLD_FROM=5_1_grt_slow FLOW_HOLD_TO=5_1_grt_func_fast \
	  openroad -no_init -exit -threads $(FLOW_THREADS) flow/grt_hold_fast.tcl 2>&1 | tee $(FLOW_LOGS)/5_1_grt_func_fast.log
	set -o pipefail; FLOW_HOLD_MODE=shift FLOW_HOLD_FROM=5_1_grt_func_fast FLOW_HOLD_TO=5_1_grt_shift_fast \
	  openroad -no_init -exit -threads $(FLOW_THREADS) flow/grt_hold_fast.tcl 2>&1 | tee $(FLOW_LOGS)/5_1_grt_shift_fast.log
	set -o pipefail; FLOW_HOLD_FROM=5_1_grt_shift_fast FLOW_GUARD_NS=1.0 FLOW_GUARD_FILE=$(FLOW_RESULTS)/5_1_grt_func_guard.txt \
	  openroad -no_init -exit -threads $(FLOW_THREADS) flow/func_setup_guard.tcl 2>&1 | tee $(FLOW_LOGS)/5_1_grt_func_guard.log
	set -o pipefail; FLOW_HOLD_MODE=capture FLOW_HOLD_FROM=5_1_grt_shift_fast FLOW_HOLD_TO=5_1_grt \
	  FLOW_GUARD_FILE=$(FLOW_RESULTS)/5_1_grt_func_guard.txt \
	  openroad -no_init -exit -threads $(FLOW_THREADS) flow/grt_hold_fast.tcl 2>&1 | tee $(FLOW_LOGS)/5_1_grt_capture_fast.log
	$(call stage_report,5_1_grt)

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAMPS)/route.sha256
	$(call openroad_stage,detail_route,5_2_route)

# Timing ECO rounds on the routed database, ahead of the final stage: the
# clock balance, design rules, setup and hold at the slow corner, saved
# unrouted, then hold at the fast corner and one route of the whole chip.
# FLOW_ECO=1 takes both rounds; FLOW_ECO=0 (the default) takes the final
# stage straight from the route.
$(FLOW_RESULTS)/5_3_eco_setup.odb: $(FLOW_RESULTS)/5_2_route.odb $(FLOW_STAMPS)/eco.sha256
	mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	set -o pipefail; ECO_CORNER=slow ECO_ROUTE=0 ECO_FROM=5_2_route ECO_TO=5_3_eco_setup \
	  openroad -no_init -exit -threads $(FLOW_THREADS) flow/eco.tcl 2>&1 | tee $(FLOW_LOGS)/5_3_eco_setup.log

$(FLOW_RESULTS)/5_4_eco_hold.odb: $(FLOW_RESULTS)/5_3_eco_setup.odb $(FLOW_STAMPS)/eco.sha256
	mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	set -o pipefail; ECO_CORNER=fast ECO_ROUTE=1 ECO_FROM=5_3_eco_setup ECO_TO=5_4_eco_route \
	  openroad -no_init -exit -threads $(FLOW_THREADS) flow/eco.tcl 2>&1 | tee $(FLOW_LOGS)/5_4_eco_hold.log
	set -o pipefail; ECO_FROM=5_4_eco_route ECO_TO=5_4_eco_hold \
	  openroad -no_init -exit -threads $(FLOW_THREADS) flow/eco_antenna.tcl 2>&1 | tee $(FLOW_LOGS)/5_4_eco_antenna.log

# The incremental round, which keeps every wire that no edit touched: tried
# on the third chip, its detailed route stood at 299,282 violations at 30%
# of the first pass (runs/fourth_signoff.rst), so it is not part of the flow.
$(FLOW_RESULTS)/5_3_eco_incremental.odb: $(FLOW_RESULTS)/5_2_route.odb $(FLOW_STAMPS)/eco_incremental.sha256
	mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	set -o pipefail; ECO_CORNER=slow ECO_FROM=5_2_route ECO_TO=5_3_eco_incremental \
	  openroad -no_init -exit -threads $(FLOW_THREADS) flow/eco_incremental.tcl 2>&1 \
	  | tee $(FLOW_LOGS)/5_3_eco_incremental.log

.PHONY: flow-eco-incremental
flow-eco-incremental: $(FLOW_RESULTS)/5_3_eco_incremental.odb

# Group clock balance on the extracted parasitics of the route, and the
# chip routed again on its guides. Not part of make signoff: on the eighth
# run's route the group means stood 86.6 ps apart at the slow corner
# without it (runs/eighth_signoff.rst), and a route of the whole chip moves
# them by tens of picoseconds of its own. FLOW_FINAL_FROM=5_3_clock_balance
# takes it.
$(FLOW_RESULTS)/5_3_clock_balance.odb: $(FLOW_RESULTS)/5_2_route.odb $(FLOW_STAMPS)/clock_balance.sha256
	mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	set -o pipefail; ECO_FROM=5_2_route ECO_TO=5_3_clock_balance \
	  openroad -no_init -exit -threads $(FLOW_THREADS) flow/eco_clock_balance.tcl 2>&1 \
	  | tee $(FLOW_LOGS)/5_3_clock_balance.log

.PHONY: flow-clock-balance
flow-clock-balance: $(FLOW_RESULTS)/5_3_clock_balance.odb

FLOW_ECO ?= 0
FLOW_FINAL_FROM ?= $(if $(filter 1,$(FLOW_ECO)),5_4_eco_hold,5_2_route)
export FLOW_FINAL_FROM

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/$(FLOW_FINAL_FROM).odb $(FLOW_STAMPS)/final.sha256
	$(call openroad_stage,final,6_final)

# Picture of a stage, FLOW_IMAGE_STAGE=3_2_detail by default
FLOW_IMAGE_STAGE ?= 3_2_detail
FLOW_IMAGE_VIEW ?= placement
FLOW_IMAGE_WIDTH ?= 1600
flow-image:
	FLOW_IMAGE_STAGE=$(FLOW_IMAGE_STAGE) FLOW_IMAGE_VIEW=$(FLOW_IMAGE_VIEW) FLOW_IMAGE_WIDTH=$(FLOW_IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads $(FLOW_THREADS) flow/image.tcl

# Checks
# CI places in a variant of its own, without setup repair, so that a full
# run's database in the base variant is never mistaken for it.
CI_PLACED = $(FLOW_WORK)/results/ihp-sg13g2/lamphun/ci/3_2_detail.odb
SIGNOFF_EARLY_OUT ?= build/signoff/early

.PHONY: flow-check-mode ci-flow ci-floorplan ci-early

flow-check-mode:
	openroad -no_init -exit -threads $(FLOW_THREADS) scripts/check_flow.tcl

ci-flow:
	scripts/ci_flow.sh

ci-floorplan:
	test -f $(CI_PLACED)
	CHECK_ODB=$(CI_PLACED) openroad -no_init -exit -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

ci-early:
	test -f $(CI_PLACED)
	signoff run signoff/lamphun.toml -j $(FLOW_THREADS) --early $(CI_PLACED) --out $(SIGNOFF_EARLY_OUT)
