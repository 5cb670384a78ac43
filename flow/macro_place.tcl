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

# Floorplan from the data flow
# The sequencers lie in bands against their flash pads (columns 0 and 1
# west, 2 and 3 south, 4 and 5 east), ingest, playback, SPI and the clock
# pad's logic in a band along the north edge. The macros stand mid-core in
# two tiers, turned by 90 degrees: a turned macro blocks the vertical tracks
# over its width (119 to 220 um) instead of its length (596 to 784 um), and
# Metal5 crosses it. Its signal pins then lie along one long edge on the east
# (R90) or west (R270), so the macros stand in pairs pin row to pin row across
# a vertical channel that opens at both ends, into the south band or the
# north band and into the hub between the tiers. The south tier holds the
# page buffers (the flash bus and the sequencers read them) and the bitmap
# (the allocator), the north tier the parity accumulators (the encoder and
# the parity sequencers). The hub between the tiers holds the buffer
# arbiter, the encoder and the clock structure site at the core centre.
set west_band_um 200
set east_band_um 200
set south_band_um 200
set north_band_um 230

# A vertical channel carries both pin rows to its open ends on Metal2 and
# Metal4, two vertical layers at 0.48 um pitch, of which we plan to use 60%.
# Pins tied to a constant need no track. The channel is never under 80 um.
proc channel_um {left right} {
  set pins 0
  foreach inst [list $left $right] {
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
  set tracks_per_um [expr {2 / 0.48 * 0.6}]
  set width [expr {max(80.0, $pins / $tracks_per_um)}]
  set width [expr {ceil($width / $::site_um) * $::site_um}]
  puts [format "channel of %s and %s: %d signal pins, %.2f um" \
    [$left getName] [$right getName] $pins $width]
  return $width
}

# Turned, a macro's width is its master's height
proc turned_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

proc turned_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc pair_width {left right} {
  return [expr {[turned_width $left] + [channel_um $left $right] + [turned_width $right]}]
}

# Place a macro turned, its lower-left corner at x y. place_macro neither
# turns the box nor snaps the pins of a turned macro, so odb places it.
proc place_turned {inst orient x y} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * [ord::microns_to_dbu $x] - [$box xMin]}] \
    [expr {2 * [ord::microns_to_dbu $y] - [$box yMin]}]
  set box [$inst getBBox]
  if {[$box xMin] != [ord::microns_to_dbu $x] || [$box yMin] != [ord::microns_to_dbu $y]} {
    error "[$inst getName] did not land at $x $y"
  }
  $inst setPlacementStatus FIRM
  puts [format "%s %s at %.2f %.2f" [$inst getName] $orient $x $y]
}

# Place a pair pin to pin across its channel, its lower-left corner at x y:
# the left macro in R90, pins east, the right one in R270, pins west. Returns
# the channel's box.
proc place_pair {left right x y} {
  set x [expr {$::core_x + round(($x - $::core_x) / $::site_um) * $::site_um}]
  set y [expr {$::core_y + round(($y - $::core_y) / $::row_um) * $::row_um}]
  set channel [channel_um $left $right]
  set right_x [expr {$x + [turned_width $left] + $channel}]
  set right_x [expr {$::core_x + ceil(($right_x - $::core_x) / $::site_um) * $::site_um}]
  place_turned $left R90 $x $y
  place_turned $right R270 $right_x $y
  set top [expr {$y + min([turned_height $left], [turned_height $right])}]
  return [list [expr {$x + [turned_width $left]}] $y $right_x $top]
}

# Spread pairs along a tier from x0 to x1 with equal gaps between them, and
# with ends 1 at both ends too
proc place_tier {pairs x0 x1 y ends} {
  set widths 0.0
  foreach pair $pairs {
    set widths [expr {$widths + [pair_width {*}$pair]}]
  }
  set gaps [expr {[llength $pairs] - 1 + ($ends ? 2 : 0)}]
  set gap [expr {($x1 - $x0 - $widths) / $gaps}]
  if {$gap < 40} {
    error [format "tier at y %.2f leaves gaps of %.2f um between its pairs" $y $gap]
  }
  puts [format "tier at y %.2f: gaps of %.2f um" $y $gap]
  set channels {}
  set x [expr {$x0 + ($ends ? $gap : 0)}]
  foreach pair $pairs {
    lappend channels [place_pair {*}$pair $x $y]
    set x [expr {$x + [pair_width {*}$pair] + $gap}]
  }
  return $channels
}

set macro_halo_um 4
set keepout_um 300

# South tier: page buffers 0 and 1, then 2 and 3, then the bitmap, west to
# east, on the south band
set south_y [expr {$core_y + $south_band_um}]
set south_channels [place_tier [list \
  [list $macro(page_buf,0) $macro(page_buf,1)] \
  [list $macro(page_buf,2) $macro(page_buf,3)] \
  [list $macro(bad_map,0) $macro(bad_map,1)]] \
  [expr {$core_x + $west_band_um}] [expr {$core_x + $core_side - $east_band_um}] $south_y 0]

# North tier: the accumulators under the north band. The tier reaches above
# the keep-out's lower edge, so it ends 20 um short of the keep-out.
set parity_height [turned_height $macro(parity_acc,0)]
set north_y [expr {$core_y + $core_side - $north_band_um - $parity_height}]
set north_y [expr {$core_y + floor(($north_y - $core_y) / $row_um) * $row_um}]
set north_channels [place_tier [list \
  [list $macro(parity_acc,0) $macro(parity_acc,1)] \
  [list $macro(parity_acc,2) $macro(parity_acc,3)]] \
  [expr {$core_x + $west_band_um}] [expr {$core_x + $core_side - $keepout_um - 20}] $north_y 1]
set hub [expr {$north_y - ($south_y + [turned_height $macro(page_buf,0)])}]
puts [format "hub between the tiers: %.2f um" $hub]

# Channels keep cells off their middle. A strip along each pin row stays open
# for the SRAM output flops and write registers.
set strip_um 30
foreach box [concat $south_channels $north_channels] {
  lassign $box x0 y0 x1 y1
  if {$x1 - $x0 > 2 * $strip_um} {
    create_blockage -region [list [expr {$x0 + $strip_um}] $y0 [expr {$x1 - $strip_um}] $y1] -soft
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
