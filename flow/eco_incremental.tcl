# Timing ECO on the routed database, one corner a session (ECO_CORNER):
# design rules, setup and hold at the slow corner, hold at the fast one.
# Only the nets that an edit touched lose their wires, and only they are
# routed again, with the few that the detailed router cannot read back.

set flow_corners [list $::env(ECO_CORNER)]
source [file dirname [info script]]/setup.tcl
load_stage $::env(ECO_FROM)
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# Parasitics of the routed wires
# The kit's extraction rules hold one nominal model. Sign-off takes the
# capacitance 12% up at the slow corner and 12% down at the fast one, and
# so does the SPEF read back here, through its capacitance unit.
proc extract_and_read {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set spef $::reports/$name.spef
  write_spef $spef
  set scale [dict get {slow 1.12 fast 0.88} $::env(ECO_CORNER)]
  exec sed -i "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef
  read_spef $spef
}
define_process_corner -ext_model_index 0 X
extract_and_read $::env(ECO_TO)_before
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Pins of every net and place of every cell, before the edits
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
global_route -start_incremental
set before [net_pins]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set cell_state $name [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Repairs
set_placement_padding -global -left 1 -right 1
if {$::env(ECO_CORNER) eq "slow"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 10 -cap_margin 10 -max_utilization 72
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -skip_last_gasp -skip_buffer_removal -max_utilization 72
}
repair_timing -hold -hold_margin 0.05 -max_utilization 72 -max_buffer_percent 5

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cell_state $name] &&
      [lindex [dict get $cell_state $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of the nets whose pins changed or moved
set after [net_pins]
set changed 0
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      set inst [$iterm getInst]
      if {![dict exists $cell_state $inst_name] ||
          [dict get $cell_state $inst_name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
        set touched 1
        break
      }
    }
  }
  if {!$touched} {
    continue
  }
  incr changed
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: $changed, of them clock nets: $clock_nets"

# Wires with an extension
# The detailed router reads a kept wire whose point carries an extension as
# a diagonal segment and stops (DRT-1010, "unsupported non-orthogonal
# wire"), so such wires are routed again too. On the third chip that was
# 2,962 signal nets and 21 clock nets, whose guides the router follows.
proc has_extension {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT_EXT} {
      return 1
    }
  }
  return 0
}
set extended 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [has_extension $wire]} {
    odb::dbWire_destroy $wire
    incr extended
  }
}
puts "wires with an extension routed again: $extended"

global_route -end_incremental -congestion_report_file $reports/$::env(ECO_TO)_congestion.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $reports/$::env(ECO_TO)_drc.rpt -verbose 1

# Antennas of the rerouted nets
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas -ratio_margin 20
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $reports/$::env(ECO_TO)_drc.rpt -verbose 1
}
check_antennas -report_file $reports/$::env(ECO_TO)_antennas.rpt

extract_and_read $::env(ECO_TO)
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
save_stage $::env(ECO_TO)
