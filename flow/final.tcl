# Final database, netlist and DEF of the routed chip

source [file dirname [info script]]/setup.tcl
load_stage 5_2_route

global_connect
check_placement -verbose
save_stage 6_final
write_def $results/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
  $results/6_final.v
