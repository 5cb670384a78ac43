# Group clock balance on the routed chip's extracted parasitics
#
# The tree stage balances the four core groups on placement parasitics,
# and the routed chips came out 167 and 226 ps apart at the slow corner
# (fourth and fifth sign-off runs) against the specification's 100 ps.
# This stage extracts the routed wires as sign-off does (the kit's rules,
# capacitance 12% up at the slow corner), takes each group's mean clock
# arrival over all its flops, and puts balance buffers straight after the
# earlier groups' multiplexers, at the centre, and routes the chip again
# on its global-route guides.

set flow_corners {slow}
source [file dirname [info script]]/setup.tcl
load_stage $::env(ECO_FROM)
set_propagated_clock [all_clocks]
set_routing_resources
set block [ord::get_db_block]
set buffer_cell sg13g2_buf_16

proc extract_and_read {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set spef $::reports/$name.spef
  write_spef $spef
  exec sed -i "s/^\\*C_UNIT 1 PF/*C_UNIT 1.12 PF/" $spef
  read_spef $spef
}
define_process_corner -ext_model_index 0 X

# Group of a flop: the group multiplexer that its clock comes from, through
# buffers, inverters and clock gates, and whether it takes the falling edge
proc flop_group {inst} {
  set source [clock_source $inst]
  if {![llength $source]} {
    return {}
  }
  lassign $source mux inversions
  if {![regexp {^u_core\.u_clock_reset\.u_mux_grp\\?\[(\d)\\?\]\.u_func\.u_cell$} [$mux getName] -> group]} {
    return {}
  }
  return [list $group [expr {$inversions % 2}]]
}

proc group_means {} {
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_*df* [$master getName]] || [$master findMTerm CLK] eq "NULL"} {
      continue
    }
    set group [flop_group $inst]
    if {![llength $group]} {
      continue
    }
    lassign $group index inverted
    set pin [get_pins "[$inst getName]/CLK"]
    set arrival [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
      error "no clock arrival at [$inst getName]/CLK ($arrival)"
    }
    lappend arrivals($index) [expr {1000.0 * $arrival}]
  }
  set means {}
  foreach index {0 1 2 3} {
    if {![info exists arrivals($index)]} {
      error "group $index has no flops"
    }
    dict set means $index [expr {[tcl::mathop::+ {*}$arrivals($index)] / [llength $arrivals($index)]}]
  }
  return $means
}

# Arrivals asked of a pin before the first full timing update crashed
# OpenSTA (pinVertices), so the slack is reported first.
extract_and_read $::env(ECO_TO)_before
report_worst_slack -max
report_tns -max
set means [group_means]
puts "group mean arrivals before (ps): $means"

# Delay of one balance buffer: the tree stage's read 100 to 102 ps each at
# the slow corner in the fifth sign-off run
set buffer_ps 100.0

# Each earlier group gets whole buffers up to the latest group's mean
remove_fillers
global_route -start_incremental
set latest [tcl::mathfunc::max {*}[dict values $means]]
set touched {}
set added 0
foreach group [dict keys $means] {
  set count [expr {int(round(($latest - [dict get $means $group]) / $buffer_ps))}]
  puts [format "group %d: %.1f ps before the latest, %d buffers" $group \
    [expr {$latest - [dict get $means $group]}] $count]
  set driver [$block findInst "u_core.u_clock_reset.u_mux_grp\\\[$group\\\].u_func.u_cell"]
  for {set i 0} {$i < $count} {incr i} {
    set net [[$driver findITerm X] getNet]
    lappend touched [$net getName]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
      -buffer_name ecobal_${group}_$i
    # The new buffer is the one load left on the driver's net (its name
    # takes a number after the one given)
    foreach iterm [[[$driver findITerm X] getNet] getITerms] {
      if {[$iterm getInst] ne $driver} {
        set driver [$iterm getInst]
      }
    }
    lappend touched [[[$driver findITerm X] getNet] getName]
    incr added
  }
}
puts "balance buffers added: $added"

if {$added} {
  # Only the new buffers move: every other cell is locked while they are
  # legalized
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match ecobal_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # The padding is for the new cells' legalization; the routed cells
  # around them were placed without it
  set_placement_padding -global -left 0 -right 0
  puts "nets split or added: [llength [lsort -unique $touched]]"
  global_route -end_incremental -congestion_report_file $reports/$::env(ECO_TO)_congestion.rpt

  # The whole chip is routed again on its guides
  # The detailed router does not take a kept wire as routed. With every
  # wire kept but the split nets', it routed every net again over them and
  # stood at 1,882,743 violations after its first pass on the fifth chip,
  # and it stopped on 61 kept wires to SRAM pins, written with a point
  # extension of 0, which it read back as diagonal segments (DRT-1010).
  # So every signal and clock wire goes, and the router follows the global
  # route's guides, which only the split nets have changed.
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "wires destroyed: $destroyed"
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  set route_args [list -output_drc $reports/$::env(ECO_TO)_drc.rpt -drc_report_iter_step 5 -verbose 1]
  detailed_route {*}$route_args
  # Antenna rounds as in the route stage (flow/detail_route.tcl)
  for {set round 0} {$round < 6 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas -ratio_margin 20
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route {*}$route_args
  }
  check_antennas -report_file $reports/$::env(ECO_TO)_antennas.rpt
  if {![design_is_routed]} {
    puts "unrouted nets remain"
  }

  extract_and_read $::env(ECO_TO)_after
  report_worst_slack -max
  report_tns -max
  puts "group mean arrivals after (ps): [group_means]"
} else {
  global_route -end_incremental
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}
save_stage $::env(ECO_TO)
