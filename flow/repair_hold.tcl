# Hold repair against the built tree, fast corner

# Each corner is repaired in a session of its own. With both loaded, the
# divided clocks take the slow corner's latency up to their dividers at the
# fast one too, and hold repair then buffers paths that have no real miss.
set flow_corners {fast}
source [file dirname [info script]]/setup.tcl
load_stage 4_2_setup
set_propagated_clock [all_clocks]

set_placement_padding -global -left 1 -right 1
estimate_parasitics -placement
report_worst_slack -min
report_tns -min

# Playback outputs
# pb_clk leaves on the same edge as the data that it forwards, through a
# divider flop and a pad that rises about 0.9 ns slower at 10 pF, so the
# data reaches its pins ahead of the clock. Four delay cells ahead of each
# data pad hold it back.
foreach port {pb_data_0 pb_data_1 pb_data_2 pb_data_3 pb_valid} {
  for {set stage 0} {$stage < 4} {incr stage} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins u_pad_$port/c2p] \
      -buffer_name hold_${port}_$stage
  }
}
estimate_parasitics -placement
report_worst_slack -min
report_tns -min

# The routed chip lost up to 0.12 ns of fast-corner hold from this stage's
# estimate (fourth sign-off run), so hold is repaired to a margin of 0.2 ns.
repair_timing -hold -hold_margin 0.2 -max_utilization 72 -max_buffer_percent 20
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_tns -min
report_design_area
save_stage 4_3_hold
