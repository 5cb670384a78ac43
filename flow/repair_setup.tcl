# Setup repair against the built tree, slow corner

source [file dirname [info script]]/setup.tcl
load_stage 4_1_cts
set_propagated_clock [all_clocks]

set_placement_padding -global -left 1 -right 1
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -max_utilization 70 -repair_tns 100
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area
save_stage 4_2_setup
