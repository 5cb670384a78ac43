# Clock trees and timing repair against them

source [file dirname [info script]]/setup.tcl
load_stage 3_2_detail

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set core [$block getCoreArea]

# Clock structure at the core centre
# The clock generator, its stagger gates and every domain's multiplexers
# stand together at the centre of the core, and each tree starts there. The
# pad clock, the shift pulses and the capture pulse then reach the four
# group multiplexers over the same short wires in every mode, and what the
# group balance below adds after them holds in capture as in func.
set centre_x [expr {[$core xMin] + [$core dx] / 2}]
set centre_y [expr {[$core yMin] + [$core dy] / 2}]

# The square that flow/macro_place.tcl kept free for them at the centre
# opens now, so that the legalizer puts them there and nothing else.
set opened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] < $centre_x && [$box xMax] > $centre_x &&
      [$box yMin] < $centre_y && [$box yMax] > $centre_y} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
if {$opened != 1} {
  error "found $opened placement blockages over the core centre, not one"
}
set clock_site_cells {}
foreach inst [$block getInsts] {
  if {[string match u_core.u_clock_reset.* [$inst getName]]} {
    dict set clock_site_cells [$inst getName] 1
  }
}

# Synthesis names the inverters ahead of the generator's falling-edge flops
# outside its hierarchy. Left where the placer put them, one sg13g2_inv_1
# drove 530 um of wire to strobe_neg's clock pin (clock slew 422 ps, third
# sign-off run), so every inverter or buffer that drives a clock pin of the
# generator joins it.
set joined 1
while {$joined} {
  set joined 0
  foreach name [dict keys $clock_site_cells] {
    set inst [$block findInst $name]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    if {[regexp {^sg13g2_(inv|buf)_} [[$cell getMaster] getName]] &&
        ![dict exists $clock_site_cells [$cell getName]]} {
      dict set clock_site_cells [$cell getName] 1
      incr joined
    }
  }
}
foreach name [dict keys $clock_site_cells] {
  [$block findInst $name] setLocation $centre_x $centre_y
}
puts "clock generator: [dict size $clock_site_cells] cells moved to the core centre"
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[string match u_core.u_clock_reset.u_mux_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts [format "%s at %.1f um from the centre" [$inst getName] \
      [ord::dbu_to_microns [expr {abs($x - $centre_x) + abs($y - $centre_y)}]]]
  }
}

# The instance that roots the tree above a clock net, through buffers
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# SRAM clock pins
# The tree builder would give the SRAMs a short tree of their own, about
# 3 ns ahead of their registers. Their clock pins come off for now and join
# the tree one level above the nearest leaf buffer afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set root [tree_root $net]
      lappend sram_clocks [list $iterm $root]
      $iterm disconnect

      # Buffers left driving nothing go too
      while {[llength [$net getITerms]] == 1} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
          break
        }
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
      }
    }
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# The tree builder moves a clock cell that drives a tree to the middle of
# its sinks. It took the flash and playback multiplexers 400 and 460 um
# from the centre, so that their stagger gates (sg13g2_slgcp_1) drove 308 fF
# of wire, and the flash tree came about 1 ns after the core groups' (hold
# -1.76 ns into the flash bus at the slow corner, second sign-off run). The
# clock generator's cells stay where the legalizer put them, but for the SPI
# and ingest multiplexers: those two clocks come from their own pads at the
# chip's edge, and held at the centre, their trees came about 2 ns after
# their pads' data, with hold and removal misses of up to 1.09 ns there.
proc held_clock_cell {name} {
  return [expr {[dict exists $::clock_site_cells $name] &&
                ![string match u_core.u_clock_reset.u_mux_spi* $name] &&
                ![string match u_core.u_clock_reset.u_mux_ingest* $name]}]
}
foreach inst [$block getInsts] {
  if {[held_clock_cell [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Trees
# Liberty's fanout limit of 8 binds the clock nets too, so leaves get
# clusters of eight at most. Each group multiplexer roots a tree of its own,
# and the builder balances the four behind the pad clock.
#
# A leaf drives at most eight flops within 80 um, which an sg13g2_buf_8
# does. Left to choose, the builder made its leaves sg13g2_buf_16: this
# stage, rerun on the thirteenth run's placement, left 2,234 of them in the
# design (1,828 in the trees). With the leaves set to sg13g2_buf_8 on the
# same placement it left 955 sg13g2_buf_16 and 2,509 sg13g2_buf_8, and
# 27,952 um2 less cell area; the groups' mean arrivals after the balance
# below spanned 3.196 to 3.246 ns against 3.214 to 3.273 ns, and worst
# setup at the stage's end read -2.79 against -2.83 ns (review case G26).
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_buffer sg13g2_buf_8 \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 80 \
  -distance_between_buffers 200 \
  -apply_ndr none \
  -repair_clock_nets
foreach inst [$block getInsts] {
  if {[held_clock_cell [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  if {[string match u_core.u_clock_reset.u_mux_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts [format "after the trees: %s at %.1f um from the centre" [$inst getName] \
      [ord::dbu_to_microns [expr {abs($x - $centre_x) + abs($y - $centre_y)}]]]
  }
}

# Each SRAM clock pin gets a buffer of its own, fed one level above the
# leaf buffers of its own tree, so that it stands level with the
# registers' leaves. Hung on a leaf's input net directly, the pin's branch
# made the net 535 fF and the address hold time at bitmap SRAM 1 grew to
# 1.06 ns (second sign-off run). With the buffer at the SRAM pin, its input
# wire ran back to the leaf net, which then drove 512 fF, and bitmap SRAM 0
# was clocked 0.67 ns after its address flops (third sign-off run). Fed
# from the leaf's own input net, parity accumulator 2's clock came 0.67 ns
# after its read register's, over that branch net's 466 fF, and its read
# path missed setup by 0.57 ns (first chip on the fitted wire estimate).
# So the buffer hangs on the input net of a buffer that drives leaves (a
# branch driver), and stands beside that buffer, driving the wire to the
# pin.
#
# The branch driver is the one nearest the pin by a path that goes round
# the macro. Chosen through the leaf nearest the pin, parity accumulator
# 2's two buffers stood beside that leaf's driver, about 320 um away on
# the far side of the macro from its clock pins on the north edge, so the
# clock wires ran round the macro (0.31 pF, 0.77 ns of slew at the slow
# corner, and setup and hold misses at the SRAM, eleventh run).

# Length of a path from (x, y) to a pin on the edge of a macro's box that
# does not cross the macro: a point behind the pin's edge, within the
# macro's span along that edge, goes round the nearer end of the edge.
proc around_macro_distance {x y pin_x pin_y box} {
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set manhattan [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  # The pin's edge: the nearest one
  set edges [list \
    [list north [expr {abs($pin_y - $y1)}]] [list south [expr {abs($pin_y - $y0)}]] \
    [list east [expr {abs($pin_x - $x1)}]] [list west [expr {abs($pin_x - $x0)}]]]
  set edge [lindex [lsort -integer -index 1 $edges] 0 0]
  switch $edge {
    north {set behind [expr {$y < $y1 && $x > $x0 && $x < $x1}]}
    south {set behind [expr {$y > $y0 && $x > $x0 && $x < $x1}]}
    east {set behind [expr {$x < $x1 && $y > $y0 && $y < $y1}]}
    west {set behind [expr {$x > $x0 && $y > $y0 && $y < $y1}]}
  }
  if {!$behind} {
    return $manhattan
  }
  if {$edge in {north south}} {
    set across [expr {abs($y - $pin_y)}]
    set round [expr {min(($x - $x0) + ($pin_x - $x0), ($x1 - $x) + ($x1 - $pin_x))}]
  } else {
    set across [expr {abs($x - $pin_x)}]
    set round [expr {min(($y - $y0) + ($pin_y - $y0), ($y1 - $y) + ($y1 - $pin_y))}]
  }
  return [expr {$across + $round}]
}

set sram_clock_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set sram_clock_index 0
set sram_clock_worst 0
foreach entry $sram_clocks {
  lassign $entry iterm root
  set macro [$iterm getInst]
  set box [$macro getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  # Branch drivers of the pin's tree: the buffers that drive leaf buffers
  set branch_drivers {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {[tree_root $input] ne $root} {
      continue
    }
    set driver [[$input getFirstOutput] getInst]
    if {![string match clkbuf_* [$driver getName]]} {
      # A leaf straight on the root's net: the leaf itself stands in
      set driver $inst
    }
    dict set branch_drivers [$driver getName] $driver
  }
  if {![dict size $branch_drivers]} {
    error "no leaf buffer under [$root getName] for [$macro getName]"
  }
  set best ""
  dict for {name driver} $branch_drivers {
    lassign [$driver getLocation] x y
    set distance [around_macro_distance $x $y $pin_x $pin_y $box]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
      set best_straight [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    }
  }
  set source_net [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_clock_buffer sramclk_$sram_clock_index]
  set pin_net [odb::dbNet_create $block sramclk_net_$sram_clock_index]
  incr sram_clock_index
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm X] connect $pin_net
  $iterm connect $pin_net
  lassign [$best getLocation] driver_x driver_y
  $buffer setLocation $driver_x [expr {$driver_y + [[$best getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  set sram_clock_worst [expr {max($sram_clock_worst, $best_distance)}]
  puts [format "%s/%s on %s through %s beside %s, %.0f um round the macro (%.0f um straight), of %d branch drivers" \
    [$macro getName] [[$iterm getMTerm] getName] [$source_net getName] [$buffer getName] \
    [$best getName] [ord::dbu_to_microns $best_distance] [ord::dbu_to_microns $best_straight] \
    [dict size $branch_drivers]]
}
puts [format "SRAM clock buffers: farthest %.0f um from its pin round the macro" \
  [ord::dbu_to_microns $sram_clock_worst]]

# Registers on a branch net
# The builder hung a few registers straight on nets that feed leaf
# buffers, so they took the branch's long wire and three buffer inputs:
# 620 ps of clock slew at a page buffer's output register (typical corner,
# fourth sign-off run). One buffer at such registers' centre drove 400 um
# to two registers 400 um apart (204 ps at a sequencer's register, first
# chip on the fitted wire estimate), so each register now gets a buffer of
# its own beside it, which also gives it the leaves' one more stage.
#
# A branch net with no leaf buffer can carry registers too: in release 1.4
# one flash-clock branch net fed six registers and a dummy load, three of
# them 763 to 1,174 um from its driver, with up to 294.7 ps of clock slew at
# the typical corner (runs/release_1_4.rst). On such a net each register
# over 400 um from the driver gets its own buffer beside it as well; the
# buffer's input takes the long wire's slew, and the register a short one.
set straggler_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set straggler_index 0
set straggler_reach [ord::microns_to_dbu 400]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      incr buffers
    } elseif {[string match sg13g2_*df* [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {![llength $registers]} {
    continue
  }
  if {!$buffers} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $straggler_reach} {
        lappend far $iterm
      }
    }
    if {![llength $far]} {
      continue
    }
    set registers $far
  }
  foreach iterm $registers {
    set register [$iterm getInst]
    set buffer [odb::dbInst_create $block $straggler_buffer clkleaf_$straggler_index]
    set leaf_net [odb::dbNet_create $block clkleaf_net_$straggler_index]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf_net
    $iterm disconnect
    $iterm connect $leaf_net
    lassign [$register getLocation] x y
    $buffer setLocation $x [expr {$y + [[$register getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
    incr straggler_index
  }
  if {$buffers} {
    puts "[$net getName]: [llength $registers] registers beside $buffers buffers moved behind buffers of their own"
  } else {
    puts "[$net getName]: [llength $registers] registers over 400 um from the driver moved behind buffers of their own"
  }
}

# Clock nets over the fanout limit
# The builder gave the SPI tree's root buffer 16 leaf buffers against
# Liberty's limit of 8 (third sign-off run). The loads of such a net are
# split, west to east, into groups of eight behind a buffer each, so that
# every load gains the same one stage.
set clock_fanout_limit 8
set split_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set split_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $clock_fanout_limit} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set count [expr {int(ceil([llength $loads] / double($clock_fanout_limit)))}]
  set size [expr {int(ceil([llength $loads] / double($count)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set buffer [odb::dbInst_create $block $split_buffer clksplit_$split_index]
    set split_net [odb::dbNet_create $block clksplit_net_$split_index]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split_net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $split_net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr split_index
  }
  puts "[$net getName]: [llength $loads] loads split behind $count buffers"
}

# Playback clock pad driver
# pb_clk leaves through its clock gate at the centre, an sg13g2_slgcp_1
# that would drive the 1.6 mm to its north pad alone: 2.36 ns of slew and
# 6.5 ns through the pad at the slow corner on the fitted wire estimate,
# so that the playback data missed hold at their pins by 1.38 ns. The tree
# builder leaves the net alone, since the pad is no clock sink, and
# repair_design does not buffer clock nets. A buffer beside the gate drives
# the wire.
set pb_gate [$block findInst u_core.u_clock_reset.u_gate_pb.u_cell]
set pb_net [[$pb_gate findITerm GCLK] getNet]
set pb_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkpad_pb_clk]
set pb_pad_net [odb::dbNet_create $block clkpad_net_pb_clk]
$pb_pad_net setSigType CLOCK
foreach iterm [$pb_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    $iterm disconnect
    $iterm connect $pb_pad_net
  }
}
[$pb_buffer findITerm A] connect $pb_net
[$pb_buffer findITerm X] connect $pb_pad_net
lassign [$pb_gate getLocation] pb_x pb_y
$pb_buffer setLocation $pb_x [expr {$pb_y + [[$pb_gate getMaster] getHeight]}]
$pb_buffer setPlacementStatus PLACED
puts "pb_clk pad driven through [$pb_buffer getName] from [$pb_net getName]"

# Ingest clock pad's load
# in_clk's pad drives the ingest clock multiplexer alone, and the tree
# builder moves that multiplexer to the middle of its sinks, 600.4 um
# from the centre in the twelfth run, so the pad's core pin drove that
# wire itself: 1.274 ns of slew there at the slow corner against 1.2 ns
# (runs/twelfth_signoff.rst). repair_design leaves clock nets alone, so a
# buffer at the pad's core pin, just inside the core, drives the wire.
set in_pad [$block findInst u_pad_in_clk]
set in_iterm [$in_pad findITerm p2c]
set in_net [$in_iterm getNet]
set in_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkpad_in_clk]
set in_core_net [odb::dbNet_create $block clkpad_net_in_clk]
$in_core_net setSigType CLOCK
foreach iterm [$in_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    $iterm disconnect
    $iterm connect $in_core_net
  }
}
[$in_buffer findITerm A] connect $in_net
[$in_buffer findITerm X] connect $in_core_net
set core_box [$block getCoreArea]
set pin_box [$in_iterm getBBox]
set inset [ord::microns_to_dbu 10]
set in_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core_box xMin] + $inset),
                    [$core_box xMax] - $inset)}]
set in_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core_box yMin] + $inset),
                    [$core_box yMax] - $inset)}]
$in_buffer setLocation $in_x $in_y
$in_buffer setPlacementStatus PLACED
puts [format "in_clk pad driven through %s at (%.1f, %.1f) um" [$in_buffer getName] \
  [ord::dbu_to_microns $in_x] [ord::dbu_to_microns $in_y]]

# Gates and inverters that drive tree roots far away
# The tree builder starts each tree at a root buffer placed among its
# sinks, and leaves the net from the clock's own driver to that buffer as
# it finds it. On the fourteenth run the sg13g2_inv_1 that turns the SPI
# chip select into the chip-select clock, at the core centre, drove a root
# buffer 1,286 um away: 0.314 pF extracted against its 0.3 pF at the slow
# corner (review case G27). repair_design leaves clock nets alone, so each
# such driver that is a gate or inverter of the smallest size, with a root
# buffer over 300 um away, gets an sg13g2_buf_16 beside it that drives its
# whole net. On the fourteenth run's placement that is this inverter alone;
# with every driver that is not a buffer it also took the group 3, flash
# and playback multiplexers (sg13g2_mux2_2) and the clock generator's
# divider flop, whose trees then came about 0.1 ns later.
set root_reach [ord::microns_to_dbu 300]
set root_drivers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  if {![string match *_1 $driver_master] || [string match sg13g2_buf_* $driver_master]
      || [regexp {^sg13g2_(s?df|dl)} $driver_master] || [[$driver_inst getMaster] isPad]} {
    continue
  }
  lassign [$driver_inst getLocation] dx dy
  lassign [$inst getLocation] rx ry
  if {abs($rx - $dx) + abs($ry - $dy) > $root_reach} {
    dict set root_drivers [$driver_inst getName] $driver
  }
}
set root_index 0
dict for {name driver} $root_drivers {
  set driver_inst [$driver getInst]
  set net [$driver getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkroot_$root_index]
  set driven [odb::dbNet_create $block clkroot_net_$root_index]
  $driven setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $driven
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $driven
  lassign [$driver_inst getLocation] bx by
  $buffer setLocation $bx [expr {$by + [[$driver_inst getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  puts "[$driver_inst getName] ([[$driver_inst getMaster] getName]) drives its tree roots through [$buffer getName]"
  incr root_index
}
puts "clock drivers given a root buffer beside them: $root_index"

# Timing from here on reads the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Group balance
# Each group's tree is built alone from its own multiplexer, so the four
# insertion delays differ by the size of their trees. Buffers straight after
# the earlier groups' multiplexers bring each group's mean arrival at its
# registers to the latest group's.
proc group_registers {} {
  set groups {}
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
      continue
    }
    set source [clock_source $inst]
    if {![llength $source] || ![regexp {u_mux_grp\\?\[(\d)\\?\]} [[lindex $source 0] getName] -> group]} {
      continue
    }
    dict lappend groups $group $inst
  }
  return $groups
}

# Mean clock arrival at the group's registers, in ns, as the clock spread
# check takes it: the rising edge at each clock pin, the falling one where
# the tree inverts it. (Taken at a sample of 80 registers' data pins, the
# means stood 69 ps apart after the tree in the eleventh run, and the
# same estimate over all registers at the hold stage put them 68 ps apart.)
proc mean_arrival {registers} {
  set total 0.0
  set count 0
  foreach inst $registers {
    set source [clock_source $inst]
    set inverted [expr {[lindex $source 1] % 2}]
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq ""} {
      continue
    }
    set arrival [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
      error "no clock arrival at [$inst getName]/CLK ($arrival)"
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

proc group_means {groups} {
  set means {}
  foreach group [lsort [dict keys $groups]] {
    dict set means $group [mean_arrival [dict get $groups $group]]
  }
  return $means
}

estimate_parasitics -placement
# Arrivals asked of a pin before the first full timing update crashed
# OpenSTA (flow/eco_clock_balance.tcl), so the slack is reported first.
report_worst_slack -max
set groups [group_registers]
set means [group_means $groups]
puts "group mean arrivals before balance (ns): $means"

# A buffer adds about 0.09 ns here, though the first one after a
# multiplexer, which unloads it, added from 0.01 to 0.06 ns in a trial on
# the eleventh run's placement. Each round gives each group the count of
# buffers, from none to eight, that leaves the four means closest together
# (fewest buffers among equals), legalizes them and reads the means again;
# up to four rounds take up what each estimate left. Brought each to the latest group's mean in whole
# buffers, the eleventh run's groups stood 69 ps apart after the tree, and
# its routed ones 120.1 ps apart at the slow corner.
set buffer_ns 0.09
proc balance_counts {means step most} {
  set groups [dict keys $means]
  set best ""
  set total [expr {int(pow($most + 1, [llength $groups]))}]
  for {set code 0} {$code < $total} {incr code} {
    set counts {}
    set rest $code
    set values {}
    foreach group $groups {
      set count [expr {$rest % ($most + 1)}]
      set rest [expr {$rest / ($most + 1)}]
      dict set counts $group $count
      lappend values [expr {[dict get $means $group] + $count * $step}]
    }
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set added [tcl::mathop::+ {*}[dict values $counts]]
    if {$best eq "" || $spread < $best_spread - 1e-6 ||
        (abs($spread - $best_spread) <= 1e-6 && $added < $best_added)} {
      set best $counts
      set best_spread $spread
      set best_added $added
    }
  }
  return [list $best $best_spread]
}
set_placement_padding -global -left 1 -right 1
for {set round 0} {$round < 4} {incr round} {
  lassign [balance_counts $means $buffer_ns 8] counts spread
  if {[tcl::mathop::+ {*}[dict values $counts]] == 0} {
    break
  }
  puts [format "round %d: %.1f ps apart expected" $round [expr {1000 * $spread}]]
  foreach group [dict keys $means] {
    set count [dict get $counts $group]
    set driver [$block findInst "u_core.u_clock_reset.u_mux_grp\\\[$group\\\].u_func.u_cell"]
    set next $driver
    while {$next ne ""} {
      set driver $next
      set next ""
      foreach iterm [[[$driver findITerm X] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [string match clkbal_* [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
        }
      }
    }
    for {set i 0} {$i < $count} {incr i} {
      set net [[$driver findITerm X] getNet]
      insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] \
        -buffer_name clkbal_${group}_${round}_$i
      foreach iterm [[[$driver findITerm X] getNet] getITerms] {
        if {[$iterm getInst] ne $driver} {
          set driver [$iterm getInst]
        }
      }
    }
    puts "round $round, group $group: $count balance buffers"
  }
  # Each round reads the buffers where the legalizer puts them
  detailed_placement
  estimate_parasitics -placement
  set means [group_means $groups]
  puts "group mean arrivals after round $round (ns): $means"
}

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
puts "group mean arrivals after balance (ns): [group_means $groups]"
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Slew and capacitance
# scan_en and test_mode are freed, as at placement, so that repair reaches
# the nets that they hold.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area

save_stage 4_1_cts
