# Detailed placement and setup repair

source [file dirname [info script]]/setup.tcl
load_stage 3_1_global

set_placement_padding -global -left 1 -right 1
detailed_placement

# Tie cells shared by nearby loads (flow/tie_share.tcl)
set block [ord::get_db_block]
source [file dirname [info script]]/tie_share.tcl

optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

# Setup repair on the legal placement, then legalise the changes. CI skips
# it (FLOW_REPAIR_TIMING=0), since it takes most of the stage's time.
if {$::env(FLOW_REPAIR_TIMING)} {
  repair_timing -setup -skip_last_gasp -max_utilization 70
  global_connect
  detailed_placement
  optimize_mirroring
}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

save_stage 3_2_detail
