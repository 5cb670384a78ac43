# Layout checks of our own on a database given by ODB: hold buffer share,
# clock balance of the core groups, utilization, routing layers, static IR
# in scan shift and signal net detours; and on the GDS given by LAYOUT_GDS,
# the kit's rule TM2.bR

ODB ?= build/flow/results/ihp-sg13g2/lamphun/base/6_final.odb
LAYOUT_GDS ?= build/flow/results/ihp-sg13g2/lamphun/base/6_final.gds
SPEF ?=
FLOW_PLATFORM ?= /opt/orfs/flow/platforms/ihp-sg13g2
LAYOUT_CHECK_THREADS ?= 2
LAYOUT_CHECK_WORK ?= build/lsc
CLOCK_CORNERS ?= slow typ fast

LAYOUT_CHECKS = scripts/layout_checks
LAYOUT_OPENROAD = FLOW_PLATFORM=$(FLOW_PLATFORM) SPEF=$(SPEF) LAYOUT_CHECK_WORK=$(LAYOUT_CHECK_WORK) \
  openroad -no_init -exit -threads $(LAYOUT_CHECK_THREADS)

.PHONY: check-hold-share check-clock-spread check-utilization check-shift-ir check-route-layers check-detour check-layout-faults \
  floorplan-distances check-tm2-wide-space check-tm2-wide-space-fault

check-hold-share:
	ODB=$(ODB) $(LAYOUT_OPENROAD) $(LAYOUT_CHECKS)/hold_share.tcl

check-clock-spread:
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  CORNER=$$corner ODB=$(ODB) $(LAYOUT_OPENROAD) $(LAYOUT_CHECKS)/clock_spread.tcl || status=1; \
	done; \
	exit $$status

check-utilization:
	ODB=$(ODB) $(LAYOUT_OPENROAD) $(LAYOUT_CHECKS)/utilization.tcl

# Stands in for the sign-off routing check's top_layer item (signoff/pending)
check-route-layers:
	ODB=$(ODB) $(LAYOUT_OPENROAD) $(LAYOUT_CHECKS)/route_layers.tcl

# The kit's recommended rule TM2.bR, which the sign-off DRC does not flag
# between two wide lines (see the script's head)
TM2_CHECK = klayout -b -r $(LAYOUT_CHECKS)/tm2_wide_space.drc

TM2_REPORT = $(LAYOUT_CHECK_WORK)/tm2_wide_space.lyrdb

check-tm2-wide-space:
	mkdir -p $(LAYOUT_CHECK_WORK)
	rm -f $(TM2_REPORT)
	$(TM2_CHECK) -rd input=$(LAYOUT_GDS) -rd top=lamphun -rd report=$(TM2_REPORT)
	test -s $(TM2_REPORT) || { echo "FAIL no marker report at $(TM2_REPORT)"; exit 1; }

# The check on two small layouts: it must fail at 4.0 um and pass at 5.0 um
TM2_CASES = $(LAYOUT_CHECK_WORK)/tm2_cases

check-tm2-wide-space-fault:
	klayout -b -r $(LAYOUT_CHECKS)/tm2_wide_space_cases.py -rd work=$(TM2_CASES)
	! $(TM2_CHECK) -rd input=$(TM2_CASES)/tm2_bad.gds -rd top=tm2_case -rd report=$(TM2_CASES)/tm2_bad.lyrdb \
	  > $(TM2_CASES)/tm2_bad.log 2>&1
	grep 'FAIL 1 TM2.bR markers' $(TM2_CASES)/tm2_bad.log
	@echo "tm2_bad: rejected"
	rm -f $(TM2_CASES)/tm2_edge.lyrdb
	$(TM2_CHECK) -rd input=$(TM2_CASES)/tm2_edge.gds -rd top=tm2_case -rd report=$(TM2_CASES)/tm2_edge.lyrdb \
	  > $(TM2_CASES)/tm2_edge.log 2>&1
	grep '^PASS no TM2.bR marker' $(TM2_CASES)/tm2_edge.log
	test -s $(TM2_CASES)/tm2_edge.lyrdb
	@echo "tm2_edge: passed"

# Global-route guides, or the routed wire where there is any
check-detour:
	ODB=$(ODB) $(LAYOUT_OPENROAD) $(LAYOUT_CHECKS)/detour.tcl

# Pad-side units against their pads and SRAMs, a measurement and not a check
floorplan-distances:
	ODB=$(ODB) $(LAYOUT_OPENROAD) scripts/floorplan_distances.tcl

# Shift is judged. Recording follows for comparison, with estimated activity.
check-shift-ir:
	status=0; \
	for case in shift record; do \
	  IR_CASE=$$case IR_WORK=$(LAYOUT_CHECK_WORK)/ir/$$case ODB=$(ODB) \
	    $(LAYOUT_OPENROAD) $(LAYOUT_CHECKS)/power.tcl || exit 1; \
	  IR_CASE=$$case IR_WORK=$(LAYOUT_CHECK_WORK)/ir/$$case ODB=$(ODB) \
	    $(LAYOUT_OPENROAD) $(LAYOUT_CHECKS)/ir.tcl || status=1; \
	done; \
	exit $$status

# Each check on a bad copy of ODB: it must fail, and with the expected message.
# The detour case takes the good copy's own count as its limit, so the ten
# loops it adds must pass it.
LAYOUT_FAULTS = $(LAYOUT_CHECK_WORK)/faults

define layout_fault
	FAULT=$(1) FAULT_ODB=$(LAYOUT_FAULTS)/$(1).odb ODB=$(ODB) $(LAYOUT_OPENROAD) $(LAYOUT_CHECKS)/faults.tcl
	! $(2) ODB=$(LAYOUT_FAULTS)/$(1).odb $(LAYOUT_OPENROAD) $(LAYOUT_CHECKS)/$(3) > $(LAYOUT_FAULTS)/$(1).log 2>&1
	grep '$(4)' $(LAYOUT_FAULTS)/$(1).log
	@echo "$(1): rejected"
endef

check-layout-faults:
	mkdir -p $(LAYOUT_FAULTS)
	$(call layout_fault,hold_buffers,,hold_share.tcl,^FAIL hold buffers are)
	$(call layout_fault,clock_delay,CORNER=slow,clock_spread.tcl,^FAIL group means spread)
	$(call layout_fault,keepout_cell,,utilization.tcl,^FAIL .* lie in the keep-out)
	$(call layout_fault,core_shrunk,,utilization.tcl,^FAIL utilization .* is outside)
	$(call layout_fault,top_wire,,route_layers.tcl,^FAIL 1 routed nets above Metal5)
	FAULT=pad_feed FAULT_ODB=$(LAYOUT_FAULTS)/pad_feed.odb ODB=$(ODB) $(LAYOUT_OPENROAD) $(LAYOUT_CHECKS)/faults.tcl
	IR_CASE=shift IR_WORK=$(LAYOUT_FAULTS)/ir ODB=$(LAYOUT_FAULTS)/pad_feed.odb $(LAYOUT_OPENROAD) $(LAYOUT_CHECKS)/power.tcl
	! IR_CASE=shift IR_WORK=$(LAYOUT_FAULTS)/ir ODB=$(LAYOUT_FAULTS)/pad_feed.odb $(LAYOUT_OPENROAD) \
	  $(LAYOUT_CHECKS)/ir.tcl > $(LAYOUT_FAULTS)/pad_feed.log 2>&1
	grep '^FAIL no supply strap on u_pad_vdd_west' $(LAYOUT_FAULTS)/pad_feed.log
	@echo "pad_feed: rejected"
	$(call layout_fault,detour_bare,,detour.tcl,^FAIL no wire and no global-route guides)
	FAULT=detour FAULT_ODB=$(LAYOUT_FAULTS)/detour.odb ODB=$(ODB) $(LAYOUT_OPENROAD) $(LAYOUT_CHECKS)/faults.tcl
	count=$$(ODB=$(ODB) $(LAYOUT_OPENROAD) $(LAYOUT_CHECKS)/detour.tcl | sed -n 's/^detour: \([0-9]*\) nets over.*/\1/p'); \
	test -n "$$count" && ! DETOUR_MAX_NETS=$$count ODB=$(LAYOUT_FAULTS)/detour.odb $(LAYOUT_OPENROAD) \
	  $(LAYOUT_CHECKS)/detour.tcl > $(LAYOUT_FAULTS)/detour.log 2>&1
	grep '^FAIL [0-9]* nets routed over 2 x box' $(LAYOUT_FAULTS)/detour.log
	@echo "detour: rejected"
