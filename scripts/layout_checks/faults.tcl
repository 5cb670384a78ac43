# Bad copies of a database, one fault each, for check-layout-faults

source [file join [file dirname [info script]] common.tcl]

set fault $::env(FAULT)
read_layout
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

proc master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  return $master
}

switch $fault {
  hold_buffers {
    # Delay cells named as hold repair names its buffers, until they are 9%
    # of the standard-cell area
    set cell_area 0.0
    set hold_area 0.0
    set last 0
    foreach inst [$block getInsts] {
      set type [[$inst getMaster] getType]
      if {![string match CORE* $type] || $type eq "CORE_SPACER"} {
        continue
      }
      set area [expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
      set cell_area [expr {$cell_area + $area}]
      if {[regexp {^hold(\d+)$} [$inst getName] -> index]} {
        set hold_area [expr {$hold_area + $area}]
        set last [expr {max($last, $index)}]
      }
    }
    set delay [master sg13g2_dlygate4sd3_1]
    set area [expr {[um [$delay getWidth]] * [um [$delay getHeight]]}]
    set count [expr {int(ceil((0.09 * $cell_area - $hold_area) / (0.91 * $area)))}]
    for {set i 1} {$i <= $count} {incr i} {
      odb::dbInst_create $block $delay hold[expr {$last + $i}]
    }
    puts "added $count hold buffers"
  }
  clock_delay {
    # Four delay cells between group 2's multiplexer and its tree
    set mux [$block findInst {u_core.u_clock_reset.u_mux_grp\[2\].u_func.u_cell}]
    if {$mux eq "NULL"} {
      error "no clock multiplexer of group 2"
    }
    lassign [$mux getLocation] x y
    set root [[$mux findITerm X] getNet]
    for {set i 1} {$i <= 4} {incr i} {
      set delay [odb::dbInst_create $block [master sg13g2_dlygate4sd3_1] fault_clock_delay_$i]
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set net [odb::dbNet_create $block fault_clock_delay_$i]
      foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      [$delay findITerm A] connect $root
      [$delay findITerm X] connect $net
    }
    global_connect
    puts "group 2 clock delayed by four delay cells"
  }
  keepout_cell {
    # One cell moved into the north-east keep-out
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
        $inst setLocation [expr {[$core xMax] - [ord::microns_to_dbu 150]}] \
          [expr {[$core yMax] - [ord::microns_to_dbu 150]}]
        puts "moved [$inst getName] into the keep-out"
        break
      }
    }
  }
  core_shrunk {
    # The core 100 um lower, with the rows above removed
    set top [expr {[$core yMax] - [ord::microns_to_dbu 100]}]
    foreach row [$block getRows] {
      if {[[$row getBBox] yMax] > $top} {
        odb::dbRow_destroy $row
      }
    }
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $top]
    puts "core top moved down to [um $top] um"
  }
  pad_feed {
    # The west supply pad pair loses its straps to the core ring
    foreach pad {u_pad_vdd_west u_pad_vss_west} net {VDD VSS} {
      set box [[$block findInst $pad] getBBox]
      foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [$wire getWireShapeType] eq "STRIPE"
              && [$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin]
              && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
            odb::dbSWire_destroy $swire
            puts "removed the strap of $pad"
            break
          }
        }
      }
    }
  }
  top_wire {
    # A routed net's first wire path moves to TopMetal1
    set tech [ord::get_db_tech]
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set box [[lindex [$net getITerms] 0] getBBox]
        set x [$box xMin]
        set y [$box yMin]
        odb::dbWire_destroy [$net getWire]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath [$tech findLayer TopMetal1] ROUTED
        $encoder addPoint $x $y
        $encoder addPoint [expr {$x + 10000}] $y
        $encoder end
        puts "net [$net getName] rerouted on TopMetal1"
        break
      }
    }
  }
  detour {
    # Ten short two-pin nets take a 4 mm loop each, as wire where the
    # database is routed and as a guide strip where it is not
    set tech [ord::get_db_tech]
    set layer [$tech findLayer Metal3]
    set side [ord::microns_to_dbu 1000]
    set count 0
    foreach net [$block getNets] {
      set iterms [$net getITerms]
      if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength $iterms] != 2
          || [llength [$net getBTerms]]} {
        continue
      }
      set box [[lindex $iterms 0] getBBox]
      set other [[lindex $iterms 1] getBBox]
      set x [$box xMin]
      set y [$box yMin]
      if {abs($x - [$other xMin]) + abs($y - [$other yMin]) > [ord::microns_to_dbu 20]} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        $encoder addPoint [expr {$x + $side}] $y
        $encoder addPoint [expr {$x + $side}] [expr {$y + $side}]
        $encoder addPoint $x [expr {$y + $side}]
        $encoder addPoint $x $y
        $encoder end
      } elseif {[llength [$net getGuides]]} {
        set gcell [[[lindex [$net getGuides] 0] getBox] minDXDY]
        odb::dbGuide_create $net $layer $layer \
          [odb::new_Rect $x $y [expr {$x + 4 * $side}] [expr {$y + $gcell}]] 0
      } else {
        continue
      }
      puts "net [$net getName] given a 4 mm loop"
      if {[incr count] == 10} {
        break
      }
    }
  }
  detour_bare {
    # Every signal net loses its wire and its global-route guides
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL"} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
      }
    }
    puts "signal wires and guides removed"
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $::env(FAULT_ODB)
