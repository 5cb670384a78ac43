# Proofs by SymbiYosys on the release's RTL (build/release/src/rtl)
#
#   make check-formal         every proof must pass
#   make check-formal-fault   each proof's bad input must fail
#
# formal/frame_len_start: removing the load of the recording frame length
# at a recording's start (survivor 4 of the sign-off mutant draw) changes
# nothing that the register file does, given register writes two or more
# core cycles apart.

FORMAL_BUILD ?= build/formal
FORMAL_PROOFS = formal/frame_len_start/start.sby formal/frame_len_start/frame_len.sby

.PHONY: check-formal check-formal-fault

# Runs task $(2) of $(1) into $(FORMAL_BUILD), from the folder of $(1), whose
# [files] count from there. With $(3) PASS the task must end in a proof;
# with FAIL (the task's expect fail) in a counterexample from the initial
# state that breaks one of the properties of formal/*/*_props.sv
define formal_task
	@command -v sby > /dev/null || { echo "$@: FAIL, sby not found"; exit 1; }
	@mkdir -p $(FORMAL_BUILD)
	@name=$$(basename $(1) .sby)_$(2); log=$(FORMAL_BUILD)/$$name.log; \
	(cd $(dir $(1)) && sby -f -d $(CURDIR)/$(FORMAL_BUILD)/$$name $(notdir $(1)) $(2)) > $$log 2>&1; \
	code=$$?; \
	if [ $(3) = PASS ] && [ $$code = 0 ] && grep -q 'DONE (PASS, rc=0)' $$log && \
	    grep -q 'summary: successful proof by k-induction' $$log; then \
	  echo "$@: $$name PASS, proof by k-induction"; \
	elif [ $(3) = FAIL ] && [ $$code = 0 ] && grep -q 'DONE (FAIL, rc=0)' $$log && \
	    grep -q 'counterexample trace \[basecase\]' $$log && grep -q 'failed assertion .* at [a-z_]*_props.sv' $$log; then \
	  echo "$@: $$name fails as expected: $$(grep -m 1 -o 'failed assertion .*' $$log)"; \
	else \
	  tail -n 8 $$log; echo "$@: FAIL, $$name (expected $(3)) exit $$code (log $$log)"; exit 1; \
	fi
endef

check-formal: release-src
	$(call formal_task,formal/frame_len_start/start.sby,proof,PASS)
	$(call formal_task,formal/frame_len_start/frame_len.sby,proof,PASS)
	@echo "$@: PASS"

check-formal-fault: release-src
	mkdir -p $(FORMAL_BUILD)/fault
	sed 's/assign start_record = cmd_start_record \&\&/assign start_record = (cmd_start_record || cmd_start_erase) \&\&/' \
	  $(RELEASE_SRC)/rtl/stripe_manager.sv > $(FORMAL_BUILD)/fault/stripe_manager.sv
	! cmp -s $(RELEASE_SRC)/rtl/stripe_manager.sv $(FORMAL_BUILD)/fault/stripe_manager.sv
	$(call formal_task,formal/frame_len_start/start.sby,start_on_erase,FAIL)
	$(call formal_task,formal/frame_len_start/frame_len.sby,any_writes,FAIL)
	@echo "$@: PASS, both bad inputs fail"
