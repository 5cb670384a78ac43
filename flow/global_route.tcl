# Global routing and repair on its parasitics

source [file dirname [info script]]/setup.tcl
load_stage 4_4_test_hold
set_propagated_clock [all_clocks]

# Pad ring closed to signals
# The pads' own obstructions cover them, but the I/O fillers and corners
# between them carry only the ring buses as pins, so the router took the
# gaps for a road around the core and shorted signals to IOVSS there. Each
# filler and corner is closed on the signal layers.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set closed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_Filler* [[$inst getMaster] getName]] &&
      ![string match sg13g2_Corner* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  incr closed
}
puts "pad ring cells closed to signals: $closed"

# Seal-ring and bond-pad band closed too
# With the core crowded, the global router ran about 60 core nets out across
# the pad rows (tiles of zero capacity) and round the die in the free band
# outside them. The band between the die edge and the pads' outer edge is
# closed on the signal layers.
set die [$block getDieArea]
set ring_x0 [$die xMax]
set ring_y0 [$die yMax]
set ring_x1 [$die xMin]
set ring_y1 [$die yMin]
foreach inst [$block getInsts] {
  if {[string match sg13g2_Corner* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set ring_x0 [expr {min($ring_x0, [$box xMin])}]
    set ring_y0 [expr {min($ring_y0, [$box yMin])}]
    set ring_x1 [expr {max($ring_x1, [$box xMax])}]
    set ring_y1 [expr {max($ring_y1, [$box yMax])}]
  }
}
set bands [list \
  [list [$die xMin] [$die yMin] [$die xMax] $ring_y0] \
  [list [$die xMin] $ring_y1 [$die xMax] [$die yMax]] \
  [list [$die xMin] $ring_y0 $ring_x0 $ring_y1] \
  [list $ring_x1 $ring_y0 [$die xMax] $ring_y1]]
foreach band $bands {
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$band
  }
}
puts "outer band closed inside [expr {$ring_x0 / 1000.0}] to [expr {$ring_x1 / 1000.0}] um"

# Routing resources (set_routing_resources in flow/setup.tcl)
set_routing_resources

# Legalized before the route
# repair_design legalizes each new buffer, and the legalizer needs its
# grid, which a detailed_placement builds (without one the session stopped
# on a division by zero in dpl::Opendp::pointOffMacro). Run after the
# route, as a first incremental round, it moved the tree stage's new clock
# buffers off the registers that they stand on, and the incremental route
# of those moves had not ended after 56 minutes (seventh run,
# runs/seventh_run.rst). Run here, the route sees the legal placement, and
# on the seventh run's database the incremental route after it took 17 ms.
detailed_placement
check_placement -verbose

# Twenty rip-up iterations. On the 71-step core, 6 left 1,740 of overflow,
# 10 left 714 and 20 left the figure in runs/first_route.rst, each iteration
# taking about a minute.
global_route -congestion_iterations 20 -allow_congestion \
  -congestion_report_file $reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "before repair on global-route parasitics:"
report_worst_slack -max
report_tns -max
save_stage 5_1_grt_plain

# Repair on global-route parasitics
# Placement parasitics miss the routed detours round the macros, so design
# rules and setup are repaired again here, at the slow corner. Each repair
# is legalized, and the nets that it changed are routed again
# incrementally.

# The estimate reads the wire parasitics fitted to sign-off's extraction,
# scaled for the slow corner (calibrated_rc in flow/setup.tcl), and setup
# is repaired to a margin.
proc reroute_changes {} {
  global_route -start_incremental
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $::reports/5_1_congestion_incremental.rpt
  estimate_parasitics -global_routing
}

# Design rules, setup and hold
# The legalizer's grid was built before the route (above).
set_placement_padding -global -left 1 -right 1
# Design rules to a margin of 60% on slew and 55% on capacitance. With
# 10% on both, the ninth run's route came out with 39 pins over the slew
# limit at the slow corner and 9 SRAM address pins at the typical and
# fast ones, since the routed loads of long nets are heavier than this
# estimate: on the worst setup path of the eighth chip 0.17 pF was
# extracted at 0.265 pF (the wire routed 1,104 um on guides of about
# 680 um), 0.138 pF at 0.192 pF and 0.085 pF at 0.101 pF, so that an
# o21ai_1 passed here at 1.4 ns of slew and drove 2.87 ns routed
# (runs/eighth_signoff.rst). The SRAMs' address pins allow 0.595 ns at
# the slow corner and 0.38 ns at the fast one. With 30% on capacitance
# (0.21 pF for the 0.3 pF of every size-1 cell), three register outputs
# of the twelfth run were extracted over their 0.3 pF (0.30 to 0.33 pF,
# each a scan step to a register 560 to 790 um away, one routed 1,292 um
# on a 580 um pin box); of the 238 size-1 outputs extracted over 0.2 pF,
# the routed load was up to 2.14 times this estimate's, and mostly 1.4
# to 1.7 times. Limited to 45% of 0.3 pF here (0.135 pF), such a net
# stays under its limit at 2.2 times. On that run's database 50% put
# 1,248 buffers on 1,422 nets, and setup on this estimate stayed +0.34 ns.
# The same growth of the routed load took a weak cell over the slew limit
# from a 40% margin: on the thirteenth run an sg13g2_nand3_1 drove 472 um
# to a nand4_1, 0.107 pF and 1.49 ns here against 1.5 ns allowed, and
# 0.203 pF and 2.78 ns extracted against 2.507 ns. On that run's database
# a 60% margin put 528 buffers on 592 nets and resized 104 cells, took that
# pin to 0.09 ns, and left setup on this estimate at +0.32 ns.
#
# These repairs buffer long nets. Offered every buffer size, this stage of
# the thirteenth run added 3,099 sg13g2_buf_8 and 22 sg13g2_buf_16, 74,094
# of the 90,820 um2 of cells that it added (utilization 55.95% against
# 53% +/- 2 there, review case G26). On that run's database the first
# design repair without those two sizes put 4,355 buffers for 62,203 um2
# against 4,381 for 94,224 um2 with them, so the two largest sizes stay
# out of design_repair. The setup repair in between still has them.
set design_margins {-slew_margin 60 -cap_margin 55}
proc design_repair {} {
  set_dont_use {sg13g2_buf_8 sg13g2_buf_16}
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design {*}$::design_margins -max_utilization 72
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  unset_dont_use {sg13g2_buf_8 sg13g2_buf_16}
}
design_repair
reroute_changes
puts "after design repair:"
report_worst_slack -max
report_tns -max

repair_setup_to_margin 0.8
reroute_changes
puts "after setup repair:"
report_worst_slack -max
report_tns -max

# Design rules once more
# The first chip on the fitted wire estimate still had 93 slew misses
# here after both repairs (a mux2_1 driving 0.62 pF over 700 um), so
# design rules are repaired again after the setup repair's routes.
design_repair
reroute_changes
puts "after the second design repair:"
report_worst_slack -max
report_tns -max

# SRAM inputs at the end of long nets
# The SRAMs' input pins allow 0.595 ns of slew at the slow corner, where
# the cells' allow 2.5 ns, and the routed wire of a long net is more
# resistive than this estimate: in the twelfth run four of parity
# accumulator 2's address pins, each 560 to 970 um from the sg13g2_buf_8
# that a design repair had put on its net, read 0.30 to 0.46 ns here and
# 0.61 to 0.65 ns extracted (net of A_ADDR[8]: 1.76 kohm and 0.235 pF).
# Of the 2,792 SRAM inputs, the 322 whose driver stood over 400 um from
# the pin held every pin over the limit and the most at risk; no pin
# nearer read over 0.43 ns extracted (runs/twelfth_signoff.rst). Such a
# pin gets a buffer of its own in front of it, outside the macro's halo,
# which drives only the pin's stub, so the long wire ends at a cell input.
# (A limit of 600 um on every wire, tried on that run's database, put
# 4,017 buffers on 3,471 nets, took setup on this estimate from +0.20 to
# +0.02 ns and still left 79 SRAM pins over 60% of their limit.)
set sram_pin_reach [ord::microns_to_dbu 400]
set sram_pin_offset [ord::microns_to_dbu 8]
set sram_buffers 0
global_route -start_incremental
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" ||
        [string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {!$ok || abs($driver_x - $pin_x) + abs($driver_y - $pin_y) <= $sram_pin_reach} {
      continue
    }
    # The pin's edge of the macro, and a point in front of it
    set edges [list \
      [expr {abs([$pin yMax] - [$box yMax])}] [list $pin_x [expr {[$box yMax] + $sram_pin_offset}]] \
      [expr {abs([$pin yMin] - [$box yMin])}] [list $pin_x [expr {[$box yMin] - $sram_pin_offset}]] \
      [expr {abs([$pin xMax] - [$box xMax])}] [list [expr {[$box xMax] + $sram_pin_offset}] $pin_y] \
      [expr {abs([$pin xMin] - [$box xMin])}] [list [expr {[$box xMin] - $sram_pin_offset}] $pin_y]]
    set best ""
    foreach {gap point} $edges {
      if {$best eq "" || $gap < $best} {
        set best $gap
        set location $point
      }
    }
    set sta_pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $sta_pin] != 1} {
      error "SRAM pin [$inst getName]/[[$iterm getMTerm] getName] not found once"
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $sta_pin \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name srambuf_$sram_buffers
    incr sram_buffers
  }
}
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_sram.rpt
estimate_parasitics -global_routing
puts "SRAM inputs given a buffer in front of the pin: $sram_buffers"
report_worst_slack -max
report_tns -max

# Group clock balance on this stage's routes
# The tree stage balances the groups on placement parasitics, and the
# route moves them: on the twelfth run's tree, 59 ps apart there, this
# estimate read them 80 ps apart, and a fresh global route of the same
# chip in a trial 118 ps, group 1's trunk net from clkbuf_1_1_0 to
# clkbuf_1_1_1 taken round bitmap SRAM 1 (227 ps on that stage). On the
# eleventh run this estimate read 89 ps, group 2 first, and the routed
# groups stood 120.1 ps apart at the slow corner, group 2 first. Buffers
# after the earlier groups' multiplexers, at the centre, bring the means
# together on the estimate after the repairs, each adding about 0.1 ns
# here (0.103 ns on the twelfth run). Means are taken over every flop of
# a group, as the clock spread check takes them.
# (A balance here in the fifth sign-off run read every group 0.3 to
# 0.6 ns later before its first round than after it, from a sample of
# data pins' paths; the routed chip came out 226 ps apart.)
source [file dirname [info script]]/clock_groups.tcl
set means [group_clock_means]
puts "group mean arrivals before the balance (ns): $means"
lassign [balance_counts $means 0.1 4] counts spread
puts [format "balance buffers %s, %.1f ps apart expected" $counts [expr {1000 * $spread}]]
global_route -start_incremental
dict for {group count} $counts {
  add_balance_buffers $group $count grtbal
}
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_balance.rpt
estimate_parasitics -global_routing
puts "group mean arrivals after the balance (ns): [group_clock_means]"
report_worst_slack -max
report_tns -max

# A margin of 0.05 ns left 0.05 ns of hold missed at the slow corner into
# a page buffer's data pins (first chip on the fitted wire estimate)
repair_timing -hold -hold_margin 0.1 -max_utilization 72 -max_buffer_percent 20
reroute_changes
puts "after hold repair at the slow corner:"
report_worst_slack -min
report_tns -min
check_placement -verbose

# Antennas wait for the routed database: here each round of diodes and
# jumpers rerouted about 19,000 nets one at a time, for over 20 minutes.
check_antennas -report_file $reports/5_1_antennas.rpt

report_worst_slack -max
report_tns -max
report_design_area

save_stage 5_1_grt_slow
