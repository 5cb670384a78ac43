# Timing ECO on the routed database, one corner a session: the clock
# balance, design rules, setup and hold at the slow corner (ECO_CORNER=slow),
# then hold at the fast one (ECO_CORNER=fast). A round with ECO_ROUTE=0
# removes only the changed nets' wires and saves the edits unrouted for the
# next round, which routes the chip (ECO_ROUTE=1).

set flow_corners [list $::env(ECO_CORNER)]
set eco_route [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE) ne "0"}]
source [file dirname [info script]]/setup.tcl
load_stage $::env(ECO_FROM)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics of the routed wires
# extract_parasitics alone leaves the timer on ideal wires: a first round
# read +0.91 ns of setup where sign-off read -6.09 ns. The SPEF is written
# and read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/$::env(ECO_TO)_before.spef
read_spef $reports/$::env(ECO_TO)_before.spef
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Nets whose pins an edit may move, by instance, before the edit
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

remove_fillers
set before [net_pins]
set locations {}
set masters {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set orients [$inst getName] [$inst getOrient]
}

set_placement_padding -global -left 1 -right 1
if {$::env(ECO_CORNER) eq "slow"} {
  # The group trees were balanced at the tree stage on placement
  # parasitics, and came 280 ps apart at the slow corner on the routed
  # second chip (make check-clock-spread). Balance buffers after the
  # earlier groups' multiplexers bring them together on the extracted
  # parasitics, ahead of the repairs.
  source [file dirname [info script]]/clock_groups.tcl
  balance_groups [group_registers] 0.09 2 ecobal {}
  # Detours round the macros make long wires that the placement parasitics
  # did not show, and their slews come first. Scan paths are repaired too.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 10 -cap_margin 10 -max_utilization 72
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -skip_last_gasp -skip_buffer_removal -max_utilization 72
  # Hold at the slow corner too: the routed chip missed it there by 1.52 ns
  # on this round's extraction, from clk_core into the flash bus's d_data
  # registers on clk_flash, whose tree arrives late against the core clock.
  # The fast corner's repair does not see it.
  repair_timing -hold -hold_margin 0.05 -max_utilization 72 -max_buffer_percent 5
} else {
  repair_timing -hold -hold_margin 0.05 -max_utilization 72 -max_buffer_percent 5
}
# Only new and resized cells move
# A first round legalized the whole core after repair and so moved cells
# that repair had not touched, which sent 3,072 nets back to the router.
# Every unchanged cell is locked for the legalization and freed after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "cells held in place: [llength $locked]"

# Nets whose pins changed or moved, counted for the record
# A resized cell keeps its place but not its pin shapes, and the legalizer
# may flip it (333 cells in a first round), so its nets count too.
set after [net_pins]
set changed_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $locations $inst_name] || [dict get $locations $inst_name] ne [$inst getLocation] ||
          [dict get $masters $inst_name] ne [[$inst getMaster] getName] ||
          [dict get $orients $inst_name] ne [$inst getOrient]} {
        set changed 1
        break
      }
    }
  }
  incr changed_nets $changed
  if {$changed && !$eco_route && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets changed: $changed_nets"
if {!$eco_route} {
  # Saved unrouted, for the next round to route
  report_design_area
  save_stage $::env(ECO_TO)
  exit
}

# Every wire goes, and the chip is routed again, global route first, with
# the route stage's layers and adjustments (flow/global_route.tcl; its pad
# ring blockages are still in the database). Three rounds that kept what
# they could failed. In the first the detailed router stopped on DRT-1010
# ("unsupported non-orthogonal wire") on 74 nets, every one with a wire
# extension, which it misreads by joining the segments either side of a
# turn, though no segment of the database is diagonal. The second also
# removed the wires of the 2,952 nets with an extension and of the 2,213
# changed nets, and its first pass had 793,317 violations at 60% after
# 22 minutes, against 43,253 at the end of the route stage's first pass.
# The third removed every wire but kept the unchanged nets' guides and
# routed the changed ones incrementally with five rip-up iterations, which
# left congestion: the detailed router stood at 1,370 violations (992
# Metal4 shorts) after eight passes, where the route stage reaches 0 after
# six.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "wires removed: $destroyed"

set_routing_resources
global_route -congestion_iterations 20 -allow_congestion \
  -congestion_report_file $reports/$::env(ECO_TO)_congestion.rpt -verbose

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set route_args [list -output_drc $reports/$::env(ECO_TO)_drc.rpt -verbose 1]
detailed_route {*}$route_args

# The antenna round follows in a session of its own (flow/eco_antenna.tcl),
# as in the route stage. In this session the global router's routes are
# still loaded, so repair_antennas reroutes the diodes' nets globally, marks
# their guides congested, and the detailed router then refuses them
# (DRT-0352, "input route guides are congested").
save_stage $::env(ECO_TO)
