# Trial of setup repair settings on global-route parasitics
#
# Reads a saved 5_1_grt_plain.odb (the global route before its repairs),
# repairs design rules as flow/global_route.tcl does, then repairs setup
# with the arguments in TRIAL_ARGS and, where TRIAL_UNCERTAINTY is set,
# with that setup uncertainty on every clock during the repair (0.25 ns,
# constraints/chip.sdc, afterwards). Prints the estimate after the
# incremental route of the changes. Nothing is saved into the flow's
# results; TRIAL_OUT names the database written.
#
# Run from the project's root, with the flow's environment:
#   FLOW_RESULTS=DIR_WITH_5_1_grt_plain FLOW_REPORTS=DIR \
#   FLOW_PLATFORM=$FLOW_HOME/platforms/ihp-sg13g2 \
#   FLOW_SDC=constraints/func.sdc NUM_CORES=2 \
#   TRIAL_ARGS="-phases {WNS TNS}" TRIAL_UNCERTAINTY=1.05 TRIAL_OUT=/tmp/t.odb \
#   openroad -no_init -exit -threads 2 scripts/trials/grt_repair.tcl
# (runs/eighth_signoff.rst, trials p1 to p7)

source flow/setup.tcl
load_stage 5_1_grt_plain
set_propagated_clock [all_clocks]
set_routing_resources
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max

proc reroute_changes {} {
  global_route -start_incremental
  global_connect
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

detailed_placement
set_placement_padding -global -left 1 -right 1
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 72
set_case_analysis 0 [get_ports {scan_en test_mode}]
reroute_changes
puts "after design repair:"
report_worst_slack -max
report_tns -max

puts "repair_timing $::env(TRIAL_ARGS)"
if {[info exists ::env(TRIAL_UNCERTAINTY)]} {
  set_clock_uncertainty -setup $::env(TRIAL_UNCERTAINTY) [all_clocks]
}
repair_timing -setup -max_utilization 72 -repair_tns 100 -verbose {*}$::env(TRIAL_ARGS)
if {[info exists ::env(TRIAL_UNCERTAINTY)]} {
  set_clock_uncertainty -setup 0.25 [all_clocks]
}
reroute_changes
puts "after setup repair:"
report_worst_slack -max
report_tns -max
report_design_area
write_db $::env(TRIAL_OUT)
