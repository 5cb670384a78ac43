# Holds the placed design and the flow's settings to the floorplan and scan
# targets: utilization against the core less the keep-out, the keep-out,
# pad sides, macro orientation and pairing, scan chains and routing layers.
# Exits 1 on any failure.

set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Targets of the plan
set die_um 2900.0
set keepout_um 300.0
set utilization_pct 53.0
set utilization_tolerance_pct 4.0
set channel_min_um 80.0
set chains 8
set chain_spread_pct 2.0
set top_signal_layer Metal5
set grid_layers {Metal1 Metal5 TopMetal1 TopMetal2}

# Die and core
if {abs([um [$die dx]] - $die_um) > 0.001 || abs([um [$die dy]] - $die_um) > 0.001} {
  fail "die is [um [$die dx]] by [um [$die dy]] um, not $die_um square"
}
if {[$core dx] != [$core dy]} {
  fail "core is [um [$core dx]] by [um [$core dy]] um, not square"
}

# Keep-out in the north-east corner of the core
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  fail "no hard placement blockage in the north-east corner of the core"
} else {
  if {abs([um [$keepout getDX]] - $keepout_um) > 0.001 || abs([um [$keepout getDY]] - $keepout_um) > 0.001} {
    fail "keep-out is [um [$keepout getDX]] by [um [$keepout getDY]] um, not $keepout_um square"
  }
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] &&
        [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    if {$layer ni $covered} {
      fail "keep-out has no routing obstruction on $layer"
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE BLOCK} || [string match CORE_* [[$inst getMaster] getType]]} {
      if {[overlap [$inst getBBox] $keepout]} {
        fail "[$inst getName] lies in the keep-out"
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[overlap $wire $keepout]} {
          fail "supply wire of [$net getName] crosses the keep-out"
          break
        }
      }
    }
  }
}

# Utilization of the core less the keep-out: standard cells and macros
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match CORE* [$master getType]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $keepout_um * $keepout_um}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "utilization %.1f%% (%.0f um2 of %.0f um2)" $utilization $cell_area $free_area]
if {abs($utilization - $utilization_pct) > $utilization_tolerance_pct} {
  fail [format "utilization %.1f%% is outside %.0f%% +/- %.0f points" $utilization \
    $utilization_pct $utilization_tolerance_pct]
}

# Pad sides
# The plan's pinout, by pad name: side, then the names that belong there
set pinout {
  west  {fl_io0_* fl_io1_* fl_ce_n_0 fl_ce_n_1 fl_cle fl_ale fl_we_n fl_re_n fl_wp_n fl_rb_n
         vdd_west vss_west iovdd_west}
  south {fl_io2_* fl_io3_* fl_ce_n_2 fl_ce_n_3 vdd_south vss_south iovss_south}
  east  {fl_io4_* fl_io5_* fl_ce_n_4 fl_ce_n_5 rst_n test_mode scan_en irq
         vdd_east vss_east iovdd_east}
  north {clk in_clk in_data_* in_valid pb_clk pb_data_* pb_valid spi_sclk spi_cs_n spi_mosi
         spi_miso vdd_north vss_north iovss_north}
}
set counts {west 27 south 21 east 25 north 20}
set inner [expr {[$die xMin] + [ord::microns_to_dbu 320]}]
set outer [expr {[$die xMax] - [ord::microns_to_dbu 320]}]
foreach inst [$block getInsts] {
  if {![regexp {^u_pad_(.+)$} [$inst getName] -> pad]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $inner} {
    set side west
  } elseif {[$box xMin] >= $outer} {
    set side east
  } elseif {[$box yMax] <= $inner} {
    set side south
  } elseif {[$box yMin] >= $outer} {
    set side north
  } else {
    fail "pad $pad is not in the pad ring"
    continue
  }
  dict lappend placed $side $inst
  set planned ""
  dict for {plan_side patterns} $pinout {
    foreach pattern $patterns {
      if {[string match $pattern $pad]} {
        set planned $plan_side
      }
    }
  }
  if {$planned ne $side} {
    fail "pad $pad is on the $side side, planned [expr {$planned eq "" ? "nowhere" : $planned}]"
  }
}
dict for {side count} $counts {
  set pads [expr {[dict exists $placed $side] ? [dict get $placed $side] : {}}]
  if {[llength $pads] != $count} {
    fail "$side side has [llength $pads] pads, planned $count"
  }
}

# Supply pads: a filler of 2 um or more against each neighbour, and the core
# pair within the middle third of each side
proc along {side box} {
  expr {$side in {west east} ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}
}
dict for {side pads} $placed {
  set spans [lsort -integer -index 0 [lmap inst $pads {concat [along $side [$inst getBBox]] [$inst getName]}]]
  for {set i 0} {$i < [llength $spans]} {incr i} {
    lassign [lindex $spans $i] low high name
    if {![regexp {_(io)?v(dd|ss)_} $name]} {
      continue
    }
    foreach neighbour [list [expr {$i - 1}] [expr {$i + 1}]] {
      if {$neighbour < 0 || $neighbour >= [llength $spans]} {
        continue
      }
      lassign [lindex $spans $neighbour] other_low other_high
      set gap [expr {$neighbour < $i ? $low - $other_high : $other_low - $high}]
      if {[um $gap] < 2.0} {
        fail "supply pad $name is [um $gap] um from its neighbour, under 2 um"
      }
    }
    if {[regexp {^u_pad_v(dd|ss)_} $name]} {
      set middle [expr {($low + $high) / 2.0 - [$die xMin]}]
      set third [expr {[$die dx] / 3.0}]
      if {$middle < $third || $middle > 2 * $third} {
        fail "core supply pad $name is outside the middle third of its side"
      }
    }
  }
}

# Macros: R0 or MX, in pairs pin to pin (lower MX, upper R0) across a channel
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[$inst getOrient] ni {R0 MX}} {
      fail "macro [$inst getName] is [$inst getOrient], not R0 or MX"
    }
  }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros, not ten"
}
foreach inst $macros {
  if {[$inst getOrient] ne "MX"} {
    continue
  }
  # The nearest macro above that shares its columns must be its R0 partner
  set box [$inst getBBox]
  set partner ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box yMin] > [$box yMax] &&
        [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] &&
        ($partner eq "" || [$other_box yMin] < [[$partner getBBox] yMin])} {
      set partner $other
    }
  }
  if {$partner eq "" || [$partner getOrient] ne "R0" ||
      abs([[$partner getBBox] xMin] - [$box xMin]) > [ord::microns_to_dbu 1.0]} {
    fail "macro [$inst getName] (MX) has no R0 partner aligned above it"
    continue
  }
  set channel [um [expr {[[$partner getBBox] yMin] - [$box yMax]}]]
  puts [format "pair %s / %s, channel %.2f um" [$inst getName] [$partner getName] $channel]
  if {$channel < $channel_min_um} {
    fail "channel of [$inst getName] and [$partner getName] is $channel um, under $channel_min_um"
  }
  dict set paired [$partner getName] 1
}
foreach inst $macros {
  if {[$inst getOrient] eq "R0" && ![dict exists $paired [$inst getName]]} {
    fail "macro [$inst getName] (R0) has no MX partner below it"
  }
}

# Routing layers: signals up to Metal5, the grid on its own layers
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level} {
  fail "the highest routing layer is level [$block getMaxRoutingLayer], not $top_signal_layer"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    if {[$net getWire] ne "NULL" || [llength [$net getSWires]]} {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
            fail "signal net [$net getName] has a wire on [[$wire getTechLayer] getName]"
          }
        }
      }
    }
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] ni $grid_layers} {
        fail "supply wire of [$net getName] on [[$wire getTechLayer] getName]"
        break
      }
    }
  }
}

# Scan chains
# Chain c runs from the p2c pin of fl_io4[c] through scan data inputs to the
# A1 input of the scan-out multiplexer at fl_io0[c]. Buffers on the way are
# followed. Each chain stays in one shift slot, has no falling-edge flop
# after a rising-edge one, and does not end on a synchroniser's first stage.
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend loads {*}[loads_through_buffers [[$inst findITerm X] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_slot {inst} {
  set iterm [$inst findITerm CLK]
  set inversions 0
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set cell [$driver getInst]
    set name [$cell getName]
    if {[regexp {u_mux_grp\\?\[(\d)\\?\]\.u_func} $name -> group]} {
      return [list $group [expr {$inversions % 2}]]
    }
    if {[string match *u_mux_flash.* $name]} {
      return [list 0 [expr {$inversions % 2}]]
    }
    if {[regexp {u_mux_(playback|ingest|spi)\.} $name]} {
      return [list 3 [expr {$inversions % 2}]]
    }
    switch -glob [[$cell getMaster] getName] {
      sg13g2_inv_* {
        incr inversions
        set iterm [$cell findITerm A]
      }
      sg13g2_buf_* {
        set iterm [$cell findITerm A]
      }
      sg13g2_slgcp_* - sg13g2_lgcp_* {
        set iterm [$cell findITerm CLK]
      }
      default {
        return {}
      }
    }
  }
}

set lengths {}
set chained 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set start [$block findInst u_pad_fl_io4_$chain]
  set end [$block findInst u_pad_fl_io0_$chain]
  if {$start eq "NULL" || $end eq "NULL"} {
    fail "chain $chain: scan pads missing"
    continue
  }
  set out [[[$end findITerm c2p] getNet] getFirstOutput]
  set net [[$start findITerm p2c] getNet]
  set flops {}
  while {1} {
    set next {}
    foreach load [loads_through_buffers $net] {
      if {[[$load getMTerm] getName] eq "SCD"} {
        lappend next [$load getInst]
      } elseif {$out ne "NULL" && [$load getInst] eq [$out getInst] && [[$load getMTerm] getName] eq "A1"} {
        lappend next done
      }
    }
    if {[llength $next] != 1} {
      fail "chain $chain forks or breaks after [llength $flops] flops"
      break
    }
    if {$next eq "done"} {
      break
    }
    lappend flops $next
    if {[llength $flops] > 100000} {
      fail "chain $chain loops"
      break
    }
    set net [[$next findITerm Q] getNet]
  }
  lappend lengths [llength $flops]
  incr chained [llength $flops]
  set slots {}
  set previous_falling 0
  foreach inst $flops {
    lassign [clock_slot $inst] slot falling
    if {$slot eq ""} {
      fail "chain $chain: [$inst getName] has no shift slot"
      continue
    }
    dict set slots $slot 1
    if {$falling && !$previous_falling && $inst ne [lindex $flops 0]} {
      fail "chain $chain: falling-edge [$inst getName] follows a rising-edge flop"
    }
    set previous_falling $falling
  }
  if {[dict size $slots] > 1} {
    fail "chain $chain spans shift slots [dict keys $slots]"
  }
  if {[llength $flops] && [string match *stage1* [[lindex $flops end] getName]]} {
    fail "chain $chain ends on a synchroniser's first stage"
  }
  puts "chain $chain: [llength $flops] flops, slot [dict keys $slots]"
}
if {[llength $lengths] == $chains && [tcl::mathfunc::max {*}$lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {100.0 * ($longest - $shortest) / $longest > $chain_spread_pct} {
    fail "chain lengths $shortest to $longest differ by more than $chain_spread_pct%"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  fail "$chained flops in chains, $scan_flops scan flops in the design"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
