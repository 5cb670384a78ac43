# Hand-off views of the final database in one folder: GDS, abstract LEF,
# Liberty, netlist, SPEF, the three modes' SDC, the scan chain map and both
# IR results, each read back by the tool that consumes it.
# Included after flow/gds.mk, which sets GDS_FINAL.

HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_STAGE = 6_final
HANDOFF_ODB = $(FLOW_RESULTS)/$(HANDOFF_STAGE).odb
HANDOFF_GDS = $(GDS_FINAL)
HANDOFF_NETLIST = $(FLOW_RESULTS)/$(HANDOFF_STAGE).v
HANDOFF_CHAINS = $(FLOW_REPORTS)/scan_chains.txt
HANDOFF_SHIFT_IR = $(LAYOUT_CHECK_WORK)/ir/shift
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift capture
HANDOFF_LOGS = $(HANDOFF_DIR)/logs

HANDOFF_INPUTS = $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_CHAINS) constraints/handoff/func_model.sdc \
  $(SIGNOFF_OUT)/report.json $(SIGNOFF_OUT)/activity/run.log \
  $(foreach rail,VDD VSS,$(SIGNOFF_OUT)/ir/$(rail).log $(SIGNOFF_OUT)/ir/$(rail).voltage.csv) \
  $(HANDOFF_SHIFT_IR)/power.txt $(HANDOFF_SHIFT_IR)/VDD.csv $(HANDOFF_SHIFT_IR)/VSS.csv

HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_ODB=$(HANDOFF_ODB) \
  HANDOFF_GDS=$(HANDOFF_GDS) HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_CHAINS=$(HANDOFF_CHAINS) \
  HANDOFF_SHIFT_IR=$(HANDOFF_SHIFT_IR) HANDOFF_MODES="$(HANDOFF_MODES)" SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) \
  SIGNOFF_OUT=$(SIGNOFF_OUT) FLOW_VARIANT=$(FLOW_VARIANT)

.PHONY: handoff handoff-views

handoff: flow-final flow-gds
	$(MAKE) --no-print-directory handoff-views

# Builds nothing of the flow: the database, the GDS, the sign-off run and the
# shift IR check must be there already.
handoff-views:
	@status=0; for input in $(HANDOFF_INPUTS); do \
	  test -f $$input || { echo "missing $$input"; status=1; }; \
	done; \
	test -f $(HANDOFF_SHIFT_IR)/power.txt || \
	  echo "no shift IR result: make check-shift-ir ODB=$(HANDOFF_ODB) LAYOUT_CHECK_WORK=$(LAYOUT_CHECK_WORK)"; \
	exit $$status
	@if [ -d $(HANDOFF_DIR) ] && [ -n "$$(ls -A $(HANDOFF_DIR))" ]; then \
	  test -f $(HANDOFF_DIR)/.handoff || { echo "$(HANDOFF_DIR) holds files of something else"; exit 1; }; \
	fi
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF_DIR)/ir/record $(HANDOFF_DIR)/ir/shift
	touch $(HANDOFF_DIR)/.handoff
	$(HANDOFF_ENV) tclsh flow/handoff_files.tcl

# Views of the database, two sessions per corner
	for corner in $(HANDOFF_CORNERS); do \
	  for pass in outputs inputs; do \
	    $(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_PASS=$$pass openroad -no_init -exit -threads $(FLOW_THREADS) \
	      flow/handoff.tcl > $(HANDOFF_LOGS)/handoff_$${corner}_$$pass.log 2>&1 || \
	      { tail -20 $(HANDOFF_LOGS)/handoff_$${corner}_$$pass.log; exit 1; }; \
	  done; \
	done
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/lamphun.gds
	cp $(HANDOFF_NETLIST) $(HANDOFF_DIR)/lamphun.v

# Read-back: every read runs, and any failure fails the target
	: > $(HANDOFF_DIR)/readback.txt
	status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_ENV) HANDOFF_READ=views HANDOFF_CORNER=$$corner openroad -no_init -exit -threads $(FLOW_THREADS) \
	    flow/handoff_readback.tcl > $(HANDOFF_LOGS)/readback_views_$$corner.log 2>&1 || status=1; \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    $(HANDOFF_ENV) HANDOFF_READ=timing HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode sta -no_init -exit -threads $(FLOW_THREADS) \
	      flow/handoff_readback.tcl > $(HANDOFF_LOGS)/readback_$${corner}_$$mode.log 2>&1 || status=1; \
	  done; \
	done; \
	$(HANDOFF_ENV) tclsh flow/handoff_manifest.tcl > $(HANDOFF_LOGS)/manifest.log 2>&1 || status=1; \
	grep '^FAIL' $(HANDOFF_DIR)/readback.txt && status=1; \
	exit $$status
