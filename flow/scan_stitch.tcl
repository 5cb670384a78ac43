# Scan chains by location, sourced after global placement
#
# Eight chains, two per shift slot, each inside its slot so that no chain
# steps to another phase. Chain c enters on fl_io4[c] and leaves on
# fl_io0[c]. Flops on the group clocks move between groups by location until
# the four slots are within 2% of each other.

set block [ord::get_db_block]

proc pad_net {pad pin} {
  set net [[[ord::get_db_block] findInst $pad] findITerm $pin]
  return [$net getNet]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by slot
foreach slot {0 1 2 3} {
  set members($slot) {}
  set movable($slot) {}
}
set group_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    continue
  }
  lassign [clock_source $inst] mux inversions gated
  if {$mux eq ""} {
    error "scan flop [$inst getName] has no clock multiplexer"
  }
  set slot [shift_slot $mux]
  lappend members($slot) $inst
  set falling($inst) [expr {$inversions % 2}]
  if {[string match *u_mux_grp* [$mux getName]] && !$gated && !$inversions} {
    lappend movable($slot) $inst
    dict set group_nets $slot [[$mux findITerm X] getNet]
  }
}

# Balance the slots
# Move the flop of the fullest slot that lies nearest the emptiest slot's
# side (0 west, 1 south, 2 east, 3 north).
proc slot_sizes {} {
  set sizes {}
  foreach slot {0 1 2 3} {
    lappend sizes [llength $::members($slot)]
  }
  return $sizes
}
set moved 0
while {1} {
  set sizes [slot_sizes]
  set most [tcl::mathfunc::max {*}$sizes]
  set least [tcl::mathfunc::min {*}$sizes]
  if {$most - $least <= max(2, int(0.01 * ($most + $least) / 2))} {
    break
  }
  set from [lsearch $sizes $most]
  set to [lsearch $sizes $least]
  if {![llength $movable($from)] || ![dict exists $group_nets $to]} {
    error "slots cannot be balanced: sizes $sizes"
  }
  set best ""
  foreach inst $movable($from) {
    lassign [center $inst] x y
    set score [lindex [list $x $y [expr {-$x}] [expr {-$y}]] $to]
    if {$best eq "" || $score < $best_score} {
      set best $inst
      set best_score $score
    }
  }
  set clock [$best findITerm CLK]
  $clock disconnect
  $clock connect [dict get $group_nets $to]
  set movable($from) [lsearch -all -inline -not -exact $movable($from) $best]
  set members($from) [lsearch -all -inline -not -exact $members($from) $best]
  lappend movable($to) $best
  lappend members($to) $best
  incr moved
}
puts "scan slots [slot_sizes] after moving $moved flops between groups"

# Synchroniser pairs stay together, first stage ahead of the second, so that
# the first stage feeds only its second stage and never ends a chain.
proc chain_units {flops} {
  set units {}
  set paired {}
  foreach inst $flops {
    if {[string match *stage1* [$inst getName]]} {
      set next ""
      foreach load [[[$inst findITerm Q] getNet] getITerms] {
        set cell [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [[$cell getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
          set next $cell
        }
      }
      if {$next ne "" && $next in $flops} {
        lappend units [list $inst $next]
        dict set paired $next 1
        continue
      }
    }
    lappend units [list $inst]
  }
  return [lmap unit $units {
    if {[llength $unit] == 1 && [dict exists $paired [lindex $unit 0]]} continue
    set unit
  }]
}

# Serpentine order in rows of 40 um, so that each chain stays local
# The rows come first: sorted by position along the row, then (stable) by
# row. Through the fourteenth run the two sorts stood the other way round,
# so that the chains ran by position along the rows and stepped from row to
# row at nearly every flop: on that run's placement the chains' steps came
# to 2,609 mm of distance between flops, 2,377 of them over 400 um. This
# order, on the same placement, gives 340 mm and 140, and the stage's
# design repair after it put 1,511 buffers on 189 nets against 1,923 on 572
# (review case G27).
proc serpentine {units} {
  set keyed {}
  set row [ord::microns_to_dbu 40]
  foreach unit $units {
    lassign [center [lindex $unit 0]] x y
    set band [expr {$y / $row}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Stitch
set scan_enable [pad_net u_pad_scan_en p2c]
set test_mode [pad_net u_pad_test_mode p2c]
set mux_master [[ord::get_db] findMaster sg13g2_mux2_1]
set chain_map [open $reports/scan_chains.txt w]
foreach slot {0 1 2 3} {
  # Falling-edge flops lead each chain, since a falling-edge flop after a
  # rising-edge one in the same pulse would take the new bit.
  set rising {}
  set early {}
  foreach inst $members($slot) {
    if {$falling($inst)} {
      lappend early $inst
    } else {
      lappend rising $inst
    }
  }
  set units [serpentine [chain_units $rising]]
  set flop_count [llength $members($slot)]
  set half [llength $early]
  set split 0
  foreach unit $units {
    if {$half >= $flop_count / 2} {
      break
    }
    incr half [llength $unit]
    incr split
  }
  set parts [list [concat [lmap inst $early {list $inst}] [lrange $units 0 [expr {$split - 1}]]] \
    [lrange $units $split end]]

  foreach part $parts index {0 1} {
    set chain [expr {2 * $slot + $index}]
    set flops [concat {*}$part]
    set previous [pad_net u_pad_fl_io4_$chain p2c]
    foreach inst $flops {
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $scan_enable
      set previous [[$inst findITerm Q] getNet]
    }

    # Scan-out multiplexer at the pad, on test_mode as the RTL's pad mux
    set pad [$block findInst u_pad_fl_io0_$chain]
    set out [$pad findITerm c2p]
    set functional [$out getNet]
    set select [odb::dbInst_create $block $mux_master u_core.u_scan_out_$chain]
    set joined [odb::dbNet_create $block u_core.scan_out_pad_$chain]
    [$select findITerm A0] connect $functional
    [$select findITerm A1] connect $previous
    [$select findITerm S] connect $test_mode
    $out disconnect
    $out connect $joined
    [$select findITerm X] connect $joined
    lassign [center $pad] x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    $select setLocation $x $y
    $select setPlacementStatus PLACED

    puts $chain_map "chain $chain slot $slot length [llength $flops] in fl_io4\[$chain\] out fl_io0\[$chain\]"
    foreach inst $flops {
      puts $chain_map "  [$inst getName]"
    }
  }
}
close $chain_map
global_connect
