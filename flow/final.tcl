# Final database, netlist and DEF of the routed chip

source [file dirname [info script]]/setup.tcl
# The routed database, or the last ECO round's when FLOW_FINAL_FROM names it
set from 5_2_route
if {[info exists ::env(FLOW_FINAL_FROM)] && $::env(FLOW_FINAL_FROM) ne ""} {
  set from $::env(FLOW_FINAL_FROM)
}
load_stage $from

global_connect
check_placement -verbose
save_stage 6_final
write_def $results/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
  $results/6_final.v
