# Global placement and electrical repair

source [file dirname [info script]]/setup.tcl
load_stage 2_4_pdn

# Signals stay on Metal2 to Metal5 (Metal1 holds the cells' pins and rails)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Routing capacity as the placer sees it. Metal2 carries most pin access
# and the SRAM pin rows, so it is derated most.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.2
set_global_routing_layer_adjustment Metal5 0.3

# Scan chains are stitched only after this placement, so it can be
# timing-driven on this kit. Cells take about a third of the core outside
# the macros and the keep-out. A target density of 0.4 spreads them over
# the middle of the core and its bands, where a global route at 0.5 still
# found Metal4 over capacity in the middle.
global_placement -density 0.40 -routability_driven -timing_driven -pad_left 1 -pad_right 1

# Scan chains by location
source [file dirname [info script]]/scan_stitch.tcl

# Slew, capacitance and fanout. Pads drive the ports, so ports get no buffer.
# The resizer leaves nets under case analysis alone, so scan_en, with one
# load on every scan flop, and test_mode are freed for the repair.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_connect
report_worst_slack -max
report_tns -max

report_design_area
save_stage 3_1_global
