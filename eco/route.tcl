# Route of the ECO: the touched nets alone, every other wire kept
# The detailed router routes only nets that have guides, and takes the
# wires of the others as they stand, with the same rules as its own. So the
# guides of every net that the patch did not touch are set aside, and the
# touched nets (eco/eco1.tcl: new nets, nets whose pins changed, with their
# wires removed and new guides) are routed among the kept wires. A kept
# net that the router cannot route round is given back its release guides
# and its wire is routed again, as few as the markers name. Antenna rounds
# and a check of the whole chip by the router's own rule checker follow.

source flow/setup.tcl
read_db $::env(ECO_START)
constrain
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Pad ring closed to signals, as for the release's route
source eco/route_ring.tcl

set f [open $::env(ECO_NETS)]
set touched {}
foreach name [split [string trim [read $f]] \n] {
  dict set touched $name 1
}
close $f

proc guides_of {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  return $guides
}

# Guides of the kept nets set aside: the release's
set kept_guides {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $touched $name]} {
    continue
  }
  set guides [guides_of $net]
  if {[llength $guides] > 0} {
    dict set kept_guides $name $guides
  }
}

# Kept nets in given areas
# A kept wire over a new cell or beside it can leave the cell's pins no
# access, and one beside a marker can leave the router no way round, so the
# kept nets with a shape on the given layers in the areas are routed again
# as well. Areas are binned on a 10 um grid.
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc in_areas {box bins} {
  for {set x [expr {[$box xMin] / $::bin}]} {$x <= [$box xMax] / $::bin} {incr x} {
    for {set y [expr {[$box yMin] / $::bin}]} {$y <= [$box yMax] / $::bin} {incr y} {
      if {![dict exists $bins $x,$y]} {
        continue
      }
      foreach area [dict get $bins $x,$y] {
        if {[$box xMin] < [lindex $area 2] && [$box xMax] > [lindex $area 0] &&
            [$box yMin] < [lindex $area 3] && [$box yMax] > [lindex $area 1]} {
          return 1
        }
      }
    }
  }
  return 0
}

# areas in database units; returns the nets whose wires went
proc release_in {areas layers} {
  set bins {}
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    for {set x [expr {$x0 / $::bin}]} {$x <= $x1 / $::bin} {incr x} {
      for {set y [expr {$y0 / $::bin}]} {$y <= $y1 / $::bin} {incr y} {
        dict lappend bins $x,$y $area
      }
    }
  }
  set names {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $::touched [$net getName]]} {
      continue
    }
    $::paths begin $wire
    set near 0
    while {!$near && [$::paths getNextPath $::path]} {
      while {[$::paths getNextShape $::path_shape]} {
        set shape [$::path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer in $layers && [in_areas [$shape getBox] $bins]} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      lappend names [$net getName]
    }
  }
  return $names
}

set room_um [expr {[info exists ::env(ECO_ROOM_UM)] ? $::env(ECO_ROOM_UM) : 0.5}]
set margin [expr {round($room_um * [$block getDbUnitsPerMicron])}]
set areas {}
set f [open $::env(ECO_CELLS)]
foreach name [split [string trim [read $f]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco route: no cell $name"
  }
  set box [$inst getBBox]
  lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
close $f
set near_cells [release_in $areas {Metal1 Metal2}]
foreach name $near_cells {
  set net [$block findNet $name]
  dict set touched $name 1
  dict unset kept_guides $name
  odb::dbWire_destroy [$net getWire]
}
puts "eco route: [llength $near_cells] kept nets beside the new cells routed again"

# Guides of the touched nets from a global route of the whole chip (the
# patched database has none for the new nets), then the kept nets' cleared
set_routing_resources
global_route -congestion_iterations 20
set touched_guides {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} {
    $net clearGuides
  } else {
    dict set touched_guides [$net getName] [guides_of $net]
  }
}
set unguided 0
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  error "eco route: $unguided touched nets have no guides"
}
puts "eco route: [dict size $touched] touched nets to route, [dict size $kept_guides] nets kept"

# A net given back to the router: its wire goes, and it gets guides again
# where it has none (the router drops them once it has routed), the
# release's for a kept net and the global route's for a touched one. Returns
# 1 for a kept net.
proc release {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    return 0
  }
  set kept [dict exists $::kept_guides $name]
  if {$kept} {
    set guides [dict get $::kept_guides $name]
    dict unset ::kept_guides $name
    $net clearGuides
    dict set ::touched_guides $name $guides
  } elseif {[dict exists $::touched_guides $name]} {
    set guides [dict get $::touched_guides $name]
  } else {
    return 0
  }
  if {[llength [$net getGuides]] == 0} {
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set ::touched $name 1
  return $kept
}

proc read_file {name} {
  set f [open $name]
  set text [read $f]
  close $f
  return $text
}

# Nets named by the router's markers
proc marker_nets {report} {
  set text [read_file $report]
  set names {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    dict set names [string map {\\ {}} $name] 1
  }
  return [dict keys $names]
}

proc markers {report} {
  set text [read_file $report]
  return [regexp -all {violation type} $text]
}

set iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 8}]
set attempts [expr {[info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : 4}]

proc route {step} {
  set report $::reports/6_2_${step}_drc.rpt
  detailed_route -output_drc $report -verbose 1 -droute_end_iter $::iterations
  set count [markers $report]
  puts "eco route: $step, [dict size $::touched] nets routed, $count markers"
  return $report
}

# Route, and release the kept nets that the markers name
proc route_clean {step} {
  for {set attempt 1} {1} {incr attempt} {
    set report [route ${step}_$attempt]
    if {[markers $report] == 0} {
      return
    }
    if {$attempt >= $::attempts} {
      write_db $::results/6_2_failed.odb
      error "eco route: $step not clean after $attempt attempts (database in 6_2_failed.odb)"
    }
    # The kept nets that the markers name, and those within a growing
    # distance of a marker on Metal1 to Metal3
    set released 0
    foreach name [marker_nets $report] {
      incr released [release $name]
    }
    set units [$::block getDbUnitsPerMicron]
    set reach [expr {round(2 * $attempt * $units)}]
    set areas {}
    foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read_file $report]] {
      lappend areas [list [expr {round($x0 * $units) - $reach}] [expr {round($y0 * $units) - $reach}] \
        [expr {round($x1 * $units) + $reach}] [expr {round($y1 * $units) + $reach}]]
    }
    foreach name [release_in $areas {Metal1 Metal2 Metal3}] {
      incr released [release $name]
    }
    puts "eco route: the nets that the markers name routed again, and $released kept nets named or within [expr {2 * $attempt}] um of one released"
  }
}

route_clean route

# Antennas
# repair_antennas places diodes in the free sites (with every cell locked
# its placement failed, DPL-0036; it moves no other cell, which the
# sign-off's frozen placement checks); the nets that get one are routed
# again from their guides.
for {set round 1} {$round <= 6 && [check_antennas]} {incr round} {
  set pins_before {}
  set wired_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
    if {[$net getWire] ne "NULL"} {
      dict set wired_before [$net getName] 1
    }
  }
  remove_fillers
  repair_antennas -ratio_margin 20
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  set diode_nets 0
  set diode_names {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] != [llength [$net getITerms]]} {
      incr diode_nets
      lappend diode_names $name
    }
  }
  # The repair's incremental route also drops the wires of some nets that
  # get no diode (12 on this chip); they are routed again too
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [dict exists $wired_before [$net getName]] && [$net getName] ni $diode_names} {
      lappend diode_names [$net getName]
    }
  }
  # Guides that the repair's incremental route gave to other nets go again
  foreach net [$block getNets] {
    if {[$net getName] ni $diode_names && [llength [$net getGuides]] > 0} {
      $net clearGuides
    }
  }
  foreach name $diode_names {
    release $name
  }
  puts "eco route: antenna round $round, diodes on $diode_nets nets, [llength $diode_names] nets to route"
  route_clean antenna$round
}
check_antennas -report_file $reports/6_final_antennas.rpt

# The whole chip through the router's rule checker
drt::check_drc -output_file $reports/6_2_check_drc.rpt
set count [markers $reports/6_2_check_drc.rpt]
puts "eco route: rule check of the whole chip, $count markers"
if {$count > 0} {
  error "eco route: the routed chip has $count markers"
}

# Pad ring blockages go, as in flow/final.tcl
set core [$block getCoreArea]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax] ||
      [$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax]} {
    odb::dbObstruction_destroy $obstruction
  }
}
global_connect
check_placement -verbose
if {![design_is_routed -verbose]} {
  write_db $results/6_2_failed.odb
  error "eco route: unrouted nets remain (database in 6_2_failed.odb)"
}
set f [open $results/6_2_routed_nets.txt w]
puts $f [join [lsort [dict keys $touched]] \n]
close $f
puts "eco route: [dict size $touched] nets routed in all"
save_stage 6_final
write_def $results/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results/6_final.v
