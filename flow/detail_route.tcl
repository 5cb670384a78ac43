# Fill cells, detailed routing and antenna repair

source [file dirname [info script]]/setup.tcl
load_stage 5_1_grt
set_propagated_clock [all_clocks]

# Fill cells before routing, plain fill only: the decap cells break M1.b
# against the router's wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_args [list \
  -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Antennas after routing, in rounds
# The diodes need free sites, so the fill cells make way for them and
# come back before the router runs again. One round left 81 nets over the
# ratio (third sign-off run), so rounds go on while any net is over, with a
# wider margin. Four rounds left one net of 1,178 (fifth sign-off run), so
# up to six are taken.
for {set round 0} {$round < 6 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas -ratio_margin 20
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/5_2_antennas.rpt

if {![design_is_routed]} {
  puts "unrouted nets remain"
}
report_design_area
save_stage 5_2_route
