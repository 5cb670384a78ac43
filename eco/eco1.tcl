# ECO 1 on release 1.1's routed database: the patch of eco/patch.py placed
# among locked cells, and the nets that it touches unrouted, for
# eco/route.tcl to route around every other wire

source flow/setup.tcl
read_db $::env(ECO_START)
constrain
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH)


# Database names escape the brackets of bus bits
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pin positions of a net, driver first
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set points [linsert $points 0 [center $inst]]
    } else {
      lappend points [center $inst]
    }
  }
  return $points
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# State before the edit, for the counts of the record
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

remove_fillers
set pins_before [net_pins]
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Cells and nets of the patch
set new_insts {}
set uses {}
foreach cell $eco_cells {
  lassign $cell name master_name pin_uses
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  # Bus bits are escaped in the database's names, as the flow's own
  # registers have them; with bare brackets the timer took the new
  # registers' pins for bus bits, and their nets for open.
  set name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $block $master $name]
  dict set new_insts $name $inst
  foreach use $pin_uses {
    lassign $use pin kind value
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master_name has no pin $pin"
    }
    switch $kind {
      net {
        set net [$block findNet $value]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $value]
        }
        $iterm connect $net
      }
      constant {
        error "eco: the patch asks for a constant at $name/$pin"
      }
      tap - clock {
        lappend uses [list $iterm $kind $value]
      }
    }
  }
}

# Registers whose next state changed take the patch's output
set rewired_insts {}
foreach rewire $eco_rewired {
  lassign $rewire name pin use was
  lassign $use - kind value
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  if {$kind eq "net"} {
    $iterm connect [$block findNet $value]
  } else {
    lappend uses [list $iterm $kind $value]
  }
  lappend rewired_insts $inst
}
puts "eco: [dict size $new_insts] cells added, [llength $rewired_insts] registers rewired"


proc add_point {sums name point} {
  lassign [dict get $sums $name] x y n
  return [dict set sums $name [list [expr {$x + [lindex $point 0]}] [expr {$y + [lindex $point 1]}] [expr {$n + 1}]]]
}

# First places
# Each new cell starts at the mean of what it connects to: the rewired
# registers and the nearest copy of each tapped signal, found again as the
# cells settle.
set places {}
foreach inst [dict values $new_insts] {
  dict set places [$inst getName] [center [lindex $rewired_insts 0]]
}
for {set round 0} {$round < 8} {incr round} {
  set sums {}
  foreach inst [dict values $new_insts] {
    dict set sums [$inst getName] {0 0 0}
  }
  foreach use $uses {
    lassign $use iterm kind value
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $new_insts $name]} {
      continue
    }
    set best {}
    foreach candidate $value {
      foreach point [net_points [find_net $candidate]] {
        set far [distance $point [dict get $places $name]]
        if {$best eq "" || $far < [lindex $best 0]} {
          set best [list $far $point]
        }
      }
    }
    set sums [add_point $sums $name [lindex $best 1]]
  }
  foreach inst [dict values $new_insts] {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq $name} {
          continue
        }
        if {[dict exists $places $other_name]} {
          set sums [add_point $sums $name [dict get $places $other_name]]
        } else {
          set sums [add_point $sums $name [center $other_inst]]
        }
      }
    }
  }
  foreach name [dict keys $sums] {
    lassign [dict get $sums $name] x y n
    if {$n > 0} {
      dict set places $name [list [expr {round($x / $n)}] [expr {round($y / $n)}]]
    }
  }
}

# Taps and clocks
# A tapped signal is taken from the copy nearest the cell, among those with
# fewer than eight loads, so that Liberty's fanout limit of 8 holds. A new
# register is clocked from the nearest leaf of its peers' tree with room.
foreach use $uses {
  lassign $use iterm kind value
  set inst [$iterm getInst]
  set name [$inst getName]
  set here [expr {[dict exists $places $name] ? [dict get $places $name] : [center $inst]}]
  set candidates {}
  if {$kind eq "clock"} {
    foreach peer_net $value {
      set leaf [find_net $peer_net]
      lappend candidates $leaf
    }
    # Peers' leaves and their sibling leaves under the same driver tree
    set leaves {}
    foreach leaf $candidates {
      set driver [$leaf getFirstOutput]
      set parent [[$driver getInst] findITerm A]
      set parent_net [$parent getNet]
      foreach sibling [$parent_net getITerms] {
        if {[$sibling isInputSignal] && [[[$sibling getInst] getMaster] getName] eq [[[$driver getInst] getMaster] getName]} {
          set output [[$sibling getInst] getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend leaves [$output getNet]
          }
        }
      }
    }
    set candidates [lsort -unique [concat $candidates $leaves]]
  } else {
    foreach candidate $value {
      lappend candidates [find_net $candidate]
    }
  }
  # A copy that feeds another copy is inside a buffer tree, where a further
  # load slows every leaf: leaves come first. On the first cut the new
  # registers' resets hung on the reset synchroniser's own o21ai_1 net, and
  # a recovery check missed by 66 ps.
  set names {}
  foreach net $candidates {
    dict set names [$net getName] 1
  }
  set best {}
  foreach net $candidates {
    set loads [expr {[llength [$net getITerms]] - 1}]
    set far 1e12
    foreach point [net_points $net] {
      set far [expr {min($far, [distance $point $here])}]
    }
    set full [expr {$loads >= 8}]
    set inner 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [dict exists $names [[$output getNet] getName]]} {
          set inner 1
        }
      }
    }
    set score [list [expr {$full * 2 + $inner}] $far]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0 0] ||
        ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] < [lindex $best 0 1])} {
      set best [list $score $net]
    }
  }
  if {[lindex $best 0 0] >= 2} {
    dict lappend overflow [[lindex $best 1] getName] [list $iterm $here]
    continue
  }
  $iterm connect [lindex $best 1]
}

# Copies that are all full
# A buffer takes the new loads and the old load nearest them, so that the
# tapped net keeps its load count.
set split 0
dict for {net_name loads} [expr {[info exists overflow] ? $overflow : {}}] {
  set net [$block findNet $net_name]
  set sx 0
  set sy 0
  foreach load $loads {
    set sx [expr {$sx + [lindex $load 1 0]}]
    set sy [expr {$sy + [lindex $load 1 1]}]
  }
  set here [list [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]]
  set nearest {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set far [distance [center [$iterm getInst]] $here]
      if {$nearest eq "" || $far < [lindex $nearest 0]} {
        set nearest [list $far $iterm]
      }
    }
  }
  set name eco1_split_$split
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
  dict set new_insts $name $buffer
  dict set places $name $here
  set output [odb::dbNet_create $block eco1_split_net_$split]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set moved_load [lindex $nearest 1]
  $moved_load disconnect
  $moved_load connect $output
  foreach load $loads {
    [lindex $load 0] connect $output
  }
  puts "eco: $net_name split, buffer $name takes [llength $loads] new loads and [[$moved_load getInst] getName]"
  incr split
}

# Fanout of the copied gates
# A copied gate keeps its synthesised loads, which can be more than the
# Liberty limit of 8 (10 on one gate). Loads beyond seven go to a buffer
# beside them.
set buffered 0
foreach inst [dict values $new_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    set moved [lrange $loads 7 end]
    set name eco1_fanout_$buffered
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
    set output [odb::dbNet_create $block eco1_fanout_net_$buffered]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set sx 0
    set sy 0
    foreach load $moved {
      $load disconnect
      $load connect $output
      set load_name [[$load getInst] getName]
      set point [expr {[dict exists $places $load_name] ? [dict get $places $load_name] : [center [$load getInst]]}]
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    dict set new_insts $name $buffer
    dict set places $name [list [expr {$sx / [llength $moved]}] [expr {$sy / [llength $moved]}]]
    puts "eco: [$net getName] buffered, [llength $moved] loads to $name"
    incr buffered
  }
}

# Dead gates
# A gate whose outputs no longer reach a load goes, and so, in turn, do the
# gates that only it loaded.
set removed 0
set candidates {}
foreach rewire $eco_rewired {
  lappend candidates [find_net [lindex $rewire 3]]
}
while {[llength $candidates] > 0} {
  set net [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] > 1} {
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {[$iterm isInputSignal] && $input_net ne "NULL"} {
      lappend candidates $input_net
    }
  }
  puts "eco: dead gate [$inst getName] removed"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "eco: dead gates removed $removed"

# Placement of the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst [dict values $new_insts] {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_connect

# Nets whose pins changed or moved, and their wires
set pins_after [net_pins]
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $places_before $inst_name] ||
          [dict get $places_before $inst_name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] &&
      [dict get $places_before $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    incr moved
  }
}
puts "eco: cells moved [expr {$moved}], nets touched [llength $touched]"
set f [open $results/6_1_eco_nets.txt w]
puts $f [join $touched \n]
close $f
set f [open $results/6_1_eco_cells.txt w]
puts $f [join [dict keys $new_insts] \n]
close $f

# Guides of the touched nets
# The release's guides stay. The global router is started on them once the
# edits are placed, and each touched net is connected again, which marks it
# for the incremental route, so that only these nets get new guides.
set_routing_resources
global_route -start_incremental
foreach name $touched {
  set net [$block findNet $name]
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental

# Fill back, then the patched database and its DEF for the router
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
save_stage 6_1_eco
write_def $results/6_1_eco.def
