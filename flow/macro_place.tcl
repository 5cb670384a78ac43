# Macro placement, channels and the keep-out

source [file dirname [info script]]/setup.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_side [ord::dbu_to_microns [$core dx]]
set row_um 3.78
set site_um 0.48

# Macros by kind and index
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {(page_buf|parity_acc|bad_map)\\?\[(\d)\\?\]} [$inst getName] -> kind index]} {
    error "macro [$inst getName] is not one of the planned ten"
  }
  set macro($kind,$index) $inst
}
if {[array size macro] != 10} {
  error "found [array size macro] macros, not ten"
}

# Bands of logic between the core edge and the macros
# The macros stand in pairs along the south and north edges of the core, so
# that the middle of the core is open in both directions. A first floorplan
# stacked them up the west and east sides, and its global route overflowed
# on Metal2 and Metal4 in the column between the stacks, since an SRAM leaves
# no vertical track over it. The west and east bands keep the macros off the
# pad edges but hold no unit there. The placer draws each sequencer toward
# its SRAM and the core's middle, 0.9 to 2.4 mm from its pads on the
# fifteenth run (runs/floorplan_distances.rst).
set west_band_um 70
set east_band_um 70
set south_band_um 20

# A channel carries both pin rows to its open ends on Metal3 and Metal5, two
# horizontal layers at 0.42 um pitch, of which we plan to use 60%. Pins tied
# to a constant need no track. The channel is never under 80 um.
proc channel_um {lower upper} {
  set pins 0
  foreach inst [list $lower $upper] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set constant 0
      foreach driver [$net getITerms] {
        if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          set constant 1
        }
      }
      if {!$constant} {
        incr pins
      }
    }
  }
  set tracks_per_um [expr {2 / 0.42 * 0.6}]
  set height [expr {max(80.0, $pins / $tracks_per_um)}]
  set height [expr {ceil($height / $::row_um) * $::row_um}]
  puts [format "channel of %s and %s: %d signal pins, %.2f um" \
    [$lower getName] [$upper getName] $pins $height]
  return $height
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

# Place a pair pin to pin across its channel, the lower one mirrored so that
# its pins face north, and return the pair's top edge and channel
proc place_pair {lower upper x y} {
  set x [expr {round($x / $::site_um) * $::site_um}]
  set y [expr {$::core_y + ceil(($y - $::core_y) / $::row_um) * $::row_um}]
  set channel [channel_um $lower $upper]
  set upper_y [expr {$y + [macro_height $lower] + $channel}]
  set upper_y [expr {$::core_y + ceil(($upper_y - $::core_y) / $::row_um) * $::row_um}]
  place_macro -macro_name [$lower getName] -location [list $x $y] -orientation MX
  place_macro -macro_name [$upper getName] -location [list $x $upper_y] -orientation R0
  return [list [expr {$upper_y + [macro_height $upper]}] \
    [list $x [expr {$y + [macro_height $lower]}] \
       [expr {$x + max([macro_width $lower], [macro_width $upper])}] $upper_y]]
}

set macro_halo_um 4

# South pairs: the page buffers of columns 2 and 3 along the edge, pins up,
# below parity accumulators 0 and 1, pins down. The gap between the pairs
# carries the south pads' wires into the core.
set y [expr {$core_y + $south_band_um}]
set x [expr {$core_x + $west_band_um}]
lassign [place_pair $macro(page_buf,2) $macro(parity_acc,0) $x $y] south_top channel(south_west)
set x [expr {$core_x + $core_side - $east_band_um - [macro_width $macro(page_buf,3)]}]
lassign [place_pair $macro(page_buf,3) $macro(parity_acc,1) $x $y] south_top channel(south_east)

# North pairs: the page buffers of columns 0 and 1 along the edge, pins down,
# above parity accumulators 2 and 3, pins up. The east pair ends one site
# short of the keep-out, which place_macro's snap of the pins to the tracks
# (0.42 um east) still leaves clear, since a narrow strip of rows there leaves the power grid a rail
# that no strap reaches, and the gap between the pairs carries the north
# pads' wires.
set keepout_um 300
set page_height [macro_height $macro(page_buf,0)]
set parity_height [macro_height $macro(parity_acc,2)]
set channel_north [channel_um $macro(parity_acc,2) $macro(page_buf,0)]
set top_y [expr {$core_y + floor(($core_side - $page_height) / $row_um) * $row_um}]
set y [expr {$top_y - $channel_north - $parity_height}]
set y [expr {$core_y + floor(($y - $core_y) / $row_um) * $row_um}]
set x [expr {$core_x + $west_band_um}]
lassign [place_pair $macro(parity_acc,2) $macro(page_buf,0) $x $y] north_top channel(north_west)
set x [expr {$core_x + $core_side - $keepout_um - [macro_width $macro(page_buf,1)] - $site_um}]
set x [expr {$core_x + floor(($x - $core_x) / $site_um) * $site_um}]
lassign [place_pair $macro(parity_acc,3) $macro(page_buf,1) $x $y] north_top channel(north_east)
set north_bottom $y

# Bad-block bitmap on the east south pair, back to back with its
# accumulator. In the middle of the west side it stopped every vertical wire
# across 600 um of the core's width, and a short global route overflowed
# there most.
set x [expr {$core_x + $core_side - $east_band_um - [macro_width $macro(page_buf,3)]}]
lassign [place_pair $macro(bad_map,0) $macro(bad_map,1) $x [expr {$south_top + 8}]] map_top channel(bad_map)

foreach name [array names macro] {
  $macro($name) setPlacementStatus FIRM
}

# Channels keep cells off their middle. A strip along each pin row stays open
# for the SRAM output flops and write registers.
set strip_um 30
foreach name [lsort [array names channel]] {
  lassign $channel($name) x0 y0 x1 y1
  if {$y1 - $y0 > 2 * $strip_um} {
    create_blockage -region [list $x0 [expr {$y0 + $strip_um}] $x1 [expr {$y1 - $strip_um}]] -soft
  }
}

# Clock structure site
# The clock generator, its stagger gates and the domains' clock multiplexers
# go to the core centre at the clock tree stage (flow/cts.tcl). Placed into
# a full centre, the legalizer scattered them up to 480 um away, and the
# group trees rooted there came out 655 ps apart. A square at the centre
# stays free of cells until then, and flow/cts.tcl removes this blockage
# before it moves them in.
set clock_site_um 80
set centre_x [expr {$core_x + $core_side / 2}]
set centre_y [expr {$core_y + $core_side / 2}]
create_blockage -region [list [expr {$centre_x - $clock_site_um / 2}] [expr {$centre_y - $clock_site_um / 2}] \
  [expr {$centre_x + $clock_site_um / 2}] [expr {$centre_y + $clock_site_um / 2}]]

# North-east keep-out for the wafer-sort process monitor: no cells and no
# metal of ours on any layer.
set x1 [expr {$core_x + $core_side}]
set y1 [expr {$core_y + $core_side}]
set x0 [expr {$x1 - $keepout_um}]
set y0 [expr {$y1 - $keepout_um}]
create_blockage -region [list $x0 $y0 $x1 $y1]
set tech [ord::get_db_tech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
}

# Rows end at the macros and the keep-out
cut_rows -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# Tie cells go next to the pins that they hold
repair_tie_fanout -separation 0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 sg13g2_tiehi/L_HI

report_design_area
save_stage 2_2_macro
