# Gate-level function checks: scan shift through every chain, four-state reset
#
#   make check-scan [NETLIST=...] [CHAIN_MAP=...]
#   make check-reset [NETLIST=...]
#   make check-function-faults

FUNCTION_FLOW = build/flow/results/ihp-sg13g2/lamphun/base
FUNCTION_BUILD ?= build/fsc
FUNCTION_THREADS ?= 2
SCAN_NETLIST ?= $(FUNCTION_FLOW)/6_final.v
SCAN_CHAIN_MAP ?= build/flow/reports/ihp-sg13g2/lamphun/base/scan_chains.txt
RESET_NETLIST ?= $(FUNCTION_FLOW)/1_2_yosys.v

.PHONY: check-scan check-reset check-function-faults placed-netlist

check-scan:
	python3 scripts/scan_shift/scan_shift.py --netlist $(or $(NETLIST),$(SCAN_NETLIST)) \
	  --chain-map $(or $(CHAIN_MAP),$(SCAN_CHAIN_MAP)) --work $(FUNCTION_BUILD)/scan --threads $(FUNCTION_THREADS)

check-reset:
	python3 scripts/reset_check/reset_check.py --netlist $(or $(NETLIST),$(RESET_NETLIST)) \
	  --work $(FUNCTION_BUILD)/reset

# Netlist of a database ahead of the final one, for the shift simulation
# before routing: build/fsc/3_2_detail.v by default
PLACED_STAGE ?= 3_2_detail
placed-netlist:
	mkdir -p $(FUNCTION_BUILD)
	PLACED_DB=$(FUNCTION_FLOW)/$(PLACED_STAGE).odb PLACED_NETLIST=$(FUNCTION_BUILD)/$(PLACED_STAGE).v \
	  openroad -no_init -exit -threads $(FUNCTION_THREADS) scripts/scan_shift/placed_netlist.tcl

# Each check on a bad input of its own. The shift simulation must fail on a
# cut chain and on two flops out of the map's order, the reset check on a CE#
# flop whose reset is tied off, each for that reason and no other.
FAULTS = $(FUNCTION_BUILD)/faults
check-function-faults:
	rm -rf $(FAULTS)
	mkdir -p $(FAULTS)
	python3 scripts/scan_shift/bad_inputs.py $(or $(NETLIST),$(SCAN_NETLIST)) $(or $(CHAIN_MAP),$(SCAN_CHAIN_MAP)) \
	  $(FAULTS)/scan_cut.v $(FAULTS)/scan_chains_swapped.txt > $(FAULTS)/scan_faults.txt
	cat $(FAULTS)/scan_faults.txt
	! python3 scripts/scan_shift/scan_shift.py --netlist $(FAULTS)/scan_cut.v \
	  --chain-map $(FAULTS)/scan_chains_swapped.txt --work $(FAULTS)/scan --threads $(FUNCTION_THREADS) \
	  > $(FAULTS)/scan.log 2>&1
	grep -q "check-scan: FAIL" $(FAULTS)/scan.log
	grep -q "SCAN FAIL chain 3: .* strobes wrong" $(FAULTS)/scan.log
	grep -q "SCAN FAIL chain 5 position 100 " $(FAULTS)/scan.log
	grep -q "SCAN FAIL chain 5 position 101 " $(FAULTS)/scan.log
	! grep -q "SCAN FAIL chain 5: .* strobes wrong" $(FAULTS)/scan.log
	! grep -E "SCAN FAIL chain [012467][: ]" $(FAULTS)/scan.log
	@echo "check-scan fails on the cut in chain 3 and on chain 5 out of the map's order, and nowhere else"
	python3 scripts/reset_check/bad_netlist.py $(RESET_NETLIST) $(FAULTS)/reset_tied.v > $(FAULTS)/reset_fault.txt
	cat $(FAULTS)/reset_fault.txt
	! python3 scripts/reset_check/reset_check.py --netlist $(FAULTS)/reset_tied.v --work $(FAULTS)/reset \
	  > $(FAULTS)/reset.log 2>&1
	grep -q "check-reset: FAIL" $(FAULTS)/reset.log
	grep -q -F "RESET FAIL $$(cut -d' ' -f1 $(FAULTS)/reset_fault.txt) is x" $(FAULTS)/reset.log
	! grep "RESET FAIL" $(FAULTS)/reset.log | grep -v -F "RESET FAIL $$(cut -d' ' -f1 $(FAULTS)/reset_fault.txt) "
	@echo "check-reset fails on $$(cut -d' ' -f1 $(FAULTS)/reset_fault.txt) after its flop's reset is tied off, and nowhere else"
