# Power grid: Metal1 rails, Metal5 over the SRAMs, TopMetal1 and TopMetal2
# mesh, core ring fed by the four VDD and four VSS core pads

source [file dirname [info script]]/setup.tcl
load_stage 2_3_scan

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The ring's two 18 um lines run side by side the whole length of the core.
# On TopMetal2 (south and north) they keep 5.0 um apart: the kit's rule
# TM2.bR asks 5.0 um beside a TopMetal2 line wider than 5.0 um over a
# parallel run of more than 50 um. TopMetal1 (west and east) has no such
# rule and stays at 4.0 um, so the via stacks that join the Metal1 rails to
# the ring there, and the pad wires routed between them, keep their places.
# The ring takes 8 + 18 + 5 + 18 = 49 um of the 56 um between the core and
# the pads on the south and north, and 48 um on the west and east.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 18.0 -spacings {5.0 4.0} \
  -core_offsets 8.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -spacing 4.0 -pitch 50.4 \
  -offset 12.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 3.2 -spacing 4.0 -pitch 50.4 \
  -offset 12.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# The SRAMs' supply pins run north-south on Metal4. Metal5 straps cross
# them and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Pad links
# The ring's -connect_to_pads joins no pad here, since the pads' supply pins
# stop short of their core edge, and it would join every pad's ring bus
# rather than the core supply pads. Each VDD and VSS pad gets one strap to
# its ring instead. The VDD pin faces the core on TopMetal2 23.5 to 38.5 um
# inside the pad edge, the VSS pin on TopMetal1 2 to 20 um inside, and VDD
# is the outer ring.
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc net_boxes {net layer {shape ""}} {
  set boxes {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
        continue
      }
      if {$shape ne "" && [$wire getWireShapeType] ne $shape} {
        continue
      }
      lappend boxes [list [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire yMin]] \
        [ord::dbu_to_microns [$wire xMax]] [ord::dbu_to_microns [$wire yMax]]]
    }
  }
  return $boxes
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set box [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] \
    [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
  lassign $box x0 y0 x1 y1
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return $box
}

# TopVia2 cuts at the rule's 1.96 um pitch, each inside its 0.95 um enclosure
# Where a grid stripe of the same net meets the ring under the strap, pdngen
# has put its own via array there, and cuts of both arrays merged into
# TopVia2 spacing errors in the GDS. A cut within 2 um of another TopVia2
# array of the net is left out.
proc top_via_array {swire box} {
  set via [$::tech findVia TopVia2EWNS]
  set taken {}
  foreach other [[$swire getNet] getSWires] {
    foreach wire [$other getWires] {
      if {![$wire isVia]} {
        continue
      }
      set cut [$wire getTechVia]
      if {$cut eq "NULL"} {
        set cut [$wire getBlockVia]
      }
      if {[[$cut getTopLayer] getName] eq "TopMetal2"} {
        lappend taken [list [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire yMin]] \
          [ord::dbu_to_microns [$wire xMax]] [ord::dbu_to_microns [$wire yMax]]]
      }
    }
  }
  lassign $box x0 y0 x1 y1
  set pitch 1.96
  set columns [expr {int(($x1 - $x0 - 1.9) / $pitch) + 1}]
  set rows [expr {int(($y1 - $y0 - 1.9) / $pitch) + 1}]
  set left [expr {($x0 + $x1 - ($columns - 1) * $pitch) / 2}]
  set bottom [expr {($y0 + $y1 - ($rows - 1) * $pitch) / 2}]
  set skipped 0
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set x [expr {$left + $i * $pitch}]
      set y [expr {$bottom + $j * $pitch}]
      set clear 1
      foreach other $taken {
        if {[llength [overlap [list [expr {$x - 2.0}] [expr {$y - 2.0}] [expr {$x + 2.0}] [expr {$y + 2.0}]] $other]]} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        incr skipped
        continue
      }
      odb::dbSBox_create $swire $via [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] STRIPE
    }
  }
  if {$skipped} {
    puts "pad link vias left out beside the grid's own: $skipped"
  }
}

set link_um 24.0
set clear_um 2.0
foreach inst [$block getInsts] {
  if {![regexp {^u_pad_(vdd|vss)_(west|east|south|north)$} [$inst getName] -> supply side]} {
    continue
  }
  set net [string toupper $supply]
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set across_x [expr {$side in {west east}}]
  set box [$inst getBBox]
  lassign [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] px0 py0 px1 py1

  # VSS crosses the VDD ring, so on north and south it runs on TopMetal1
  set layer TopMetal2
  if {$net eq "VSS" && !$across_x} {
    set layer TopMetal1
  }
  set depth [expr {$net eq "VDD" ? 36.0 : 18.0}]
  set margin [expr {$net eq "VDD" ? 8.0 : 4.0}]

  # From inside the pad to the far edge of the net's ring on that side
  set ring_layer [expr {$across_x ? "TopMetal1" : "TopMetal2"}]
  set ring {}
  foreach candidate [net_boxes $net $ring_layer RING] {
    lassign $candidate rx0 ry0 rx1 ry1
    set long [expr {$across_x ? $ry1 - $ry0 : $rx1 - $rx0}]
    set near [expr {$across_x ? abs($rx0 - $px0) : abs($ry0 - $py0)}]
    if {$long > 1000 && $near < 400} {
      set ring $candidate
    }
  }
  lassign $ring rx0 ry0 rx1 ry1
  switch $side {
    south { set span [list [expr {$py1 - $depth}] $ry1] }
    north { set span [list $ry0 [expr {$py0 + $depth}]] }
    west { set span [list [expr {$px1 - $depth}] $rx1] }
    east { set span [list $rx0 [expr {$px0 + $depth}]] }
  }
  lassign [expr {$across_x ? [list $py0 $py1] : [list $px0 $px1]}] low high

  # Slide the strap along the pad until it clears the other net's mesh
  set blockers [net_boxes $other $layer]
  set strap {}
  for {set start [expr {$low + $margin}]} {$start + $link_um <= $high - $margin} {set start [expr {$start + 0.5}]} {
    if {$across_x} {
      set candidate [list [lindex $span 0] $start [lindex $span 1] [expr {$start + $link_um}]]
    } else {
      set candidate [list $start [lindex $span 0] [expr {$start + $link_um}] [lindex $span 1]]
    }
    lassign $candidate cx0 cy0 cx1 cy1
    set halo [list [expr {$cx0 - $clear_um}] [expr {$cy0 - $clear_um}] \
      [expr {$cx1 + $clear_um}] [expr {$cy1 + $clear_um}]]
    set free 1
    foreach blocker $blockers {
      if {[llength [overlap $halo $blocker]]} {
        set free 0
        break
      }
    }
    if {$free} {
      set strap $candidate
      break
    }
  }
  if {![llength $strap]} {
    error "no room for the supply strap of [$inst getName]"
  }
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  lassign $strap sx0 sy0 sx1 sy1
  odb::dbSBox_create $swire [$tech findLayer $layer] [ord::microns_to_dbu $sx0] \
    [ord::microns_to_dbu $sy0] [ord::microns_to_dbu $sx1] [ord::microns_to_dbu $sy1] STRIPE

  # Vias where the strap changes layer: at the ring, and at the VSS pin when
  # the strap runs on TopMetal2
  if {$layer ne $ring_layer} {
    top_via_array $swire [overlap $strap $ring]
  }
  if {$net eq "VSS" && $layer eq "TopMetal2"} {
    switch $side {
      west { set pin [list [expr {$px1 - 20}] $py0 [expr {$px1 - 2}] $py1] }
      east { set pin [list [expr {$px0 + 2}] $py0 [expr {$px0 + 20}] $py1] }
    }
    top_via_array $swire [overlap $strap $pin]
  }
  puts [format "pad link %s on %s: %.2f %.2f %.2f %.2f" [$inst getName] $layer {*}$strap]
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_4_pdn
