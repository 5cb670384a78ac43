# Static IR drop on VDD and VSS, fed from the eight core supply pads, at
# 1.25 times the power that power.tcl wrote

source [file join [file dirname [info script]] common.tcl]

set case $::env(IR_CASE)
set work $::env(IR_WORK)
set check "static IR, $case"
set supply_v 1.2
set scale 1.25
set limit_pct 2.0
read_layout
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Kit resistances
# The database keeps the flow's set_layer_rc values (Metal1 ten times the
# kit's sheet resistance, the lower vias a tenth of theirs). The grid gets
# the kit's tech LEF values back, as in sign-off.
set lef [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer ""
foreach line [split [read $lef] "\n"] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^(VIA|END)\s} $line]} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s+RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> per_square value]} {
    set kit_resistance($layer) $value
  }
}
close $lef
foreach name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  if {![info exists kit_resistance($name)]} {
    error "no resistance for $name in the kit's tech LEF"
  }
  [$tech findLayer $name] setResistance $kit_resistance($name)
}

# Feed points
# Each supply pad joins its ring by one strap. The feed is where the strap
# covers the pad's supply pin, on the strap's layer. A VSS strap on
# TopMetal2 meets its pin on TopMetal1 through vias.
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set box [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
  lassign $box x0 y0 x1 y1
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return $box
}

proc corners {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc pin_boxes {iterm layer_name} {
  set boxes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] eq $layer_name} {
      lappend boxes [corners $rect]
    }
  }
  return $boxes
}

set feeds {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach side {west south east north} {
    set pad_name u_pad_[string tolower $net_name]_$side
    set pad [$block findInst $pad_name]
    if {$pad eq "NULL"} {
      fail "no pad $pad_name"
      continue
    }
    set pin [$pad findITerm [string tolower $net_name]]
    set found 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE"} {
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {$layer ni {TopMetal1 TopMetal2} || ![llength [overlap [corners $wire] [corners [$pad getBBox]]]]} {
          continue
        }
        set other [expr {$layer eq "TopMetal1" ? "TopMetal2" : "TopMetal1"}]
        set covered {}
        foreach pin_layer [list $layer $other] {
          foreach box [pin_boxes $pin $pin_layer] {
            set part [overlap [corners $wire] $box]
            if {[llength $part]} {
              lappend covered $part
            }
          }
          if {[llength $covered]} {
            break
          }
        }
        if {![llength $covered]} {
          continue
        }
        set x0 [tcl::mathfunc::min {*}[lmap box $covered {lindex $box 0}]]
        set y0 [tcl::mathfunc::min {*}[lmap box $covered {lindex $box 1}]]
        set x1 [tcl::mathfunc::max {*}[lmap box $covered {lindex $box 2}]]
        set y1 [tcl::mathfunc::max {*}[lmap box $covered {lindex $box 3}]]
        set bterm [odb::dbBTerm_create $net ${net_name}_feed_${side}_[incr found]]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
        $bpin setPlacementStatus FIRM
        lappend feeds [list $net_name $pad_name $layer [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]]
      }
    }
    if {!$found} {
      fail "no supply strap on $pad_name"
    }
  }
}
puts "feed points (net, pad, layer, x, y in um):"
foreach feed $feeds {
  puts [format "  %s %-16s %-9s %8.2f %8.2f" {*}$feed]
}
foreach net_name {VDD VSS} {
  set points {}
  foreach feed $feeds {
    lassign $feed net pad layer x y
    if {$net eq $net_name} {
      lappend points [format {["%s", %.2f, %.2f]} $layer $x $y]
    }
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}

# Pads' own current is left out, as in sign-off. In this session the pads,
# the bond pads and the bond pads' pins leave the supply nets, so that only
# the feeds supply the grid.
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match PAD* $type] && $type ne "COVER"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in {VDD VSS}} {
      $iterm disconnect
    }
  }
}
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    if {![string match *_feed_* [$bterm getName]]} {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

# Instance power
# No Liberty is read in this session, so the analysis takes exactly the
# power given here and runs none of its own.
set file [open $work/power.txt]
set total 0.0
set count 0
set unconnected {}
while {[gets $file line] >= 0} {
  lassign $line name power
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      lappend unconnected [$iterm getName]
    }
  }
  set power [expr {$scale * $power}]
  set_pdnsim_inst_power -inst $name -power $power
  set total [expr {$total + $power}]
  incr count
}
close $file
if {!$count} {
  error "no instance power in $work/power.txt"
}
if {[llength $unconnected]} {
  fail "[llength $unconnected] supply pins are not on their supply net: [lrange $unconnected 0 4]"
}
puts [format "power %.2f mW measured, analysed at %.2f times: %.2f mW over %d instances" \
  [expr {1e3 * $total / $scale}] $scale [expr {1e3 * $total}] $count]

# Drop per rail
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0
set_debug_level PSM solve 3
foreach net_name {VDD VSS} {
  utl::redirectStringBegin
  set code [catch {analyze_power_grid -net $net_name -voltage_file $work/$net_name.csv} message]
  set report [utl::redirectStringEnd]
  foreach line [split $report "\n"] {
    if {![string match {\[DEBUG*} $line] && ![string match Searching* $line]} {
      puts $line
    }
  }
  if {$code} {
    error $message
  }

  # Every feed gives the grid at least one source node
  set net_feeds [llength [lsearch -all -index 0 $feeds $net_name]]
  if {![regexp {Source nodes: (\d+)} $report -> sources] || $sources < $net_feeds} {
    fail "$net_name has $net_feeds feeds but the analysis found fewer source nodes"
  }
  if {![regexp {Worstcase IR drop: +([-0-9.e+]+) V} $report -> drop]
      || ![regexp {Total power +: +([-0-9.e+]+) W} $report -> grid_power]} {
    error "no worst drop or total power in the report of $net_name"
  }
  if {abs($grid_power - $total) > 0.01 * $total} {
    fail [format "%.2f mW of the %.2f mW reach the %s grid" [expr {1e3 * $grid_power}] \
      [expr {1e3 * $total}] $net_name]
  }

  # Worst instance
  set csv [open $work/$net_name.csv]
  gets $csv
  set worst ""
  while {[gets $csv line] >= 0} {
    lassign [split $line ","] name terminal layer x y voltage
    set pin_drop [expr {$net_name eq "VDD" ? $supply_v - $voltage : $voltage}]
    if {$worst eq "" || $pin_drop > [lindex $worst 0]} {
      set worst [list $pin_drop $name $x $y]
    }
  }
  close $csv
  if {$worst eq ""} {
    error "no instance voltages for $net_name"
  }
  lassign $worst pin_drop name x y
  set drop [expr {max($drop, $pin_drop)}]
  set percent [expr {100.0 * $drop / $supply_v}]
  puts [format "%s drop %.2f mV, %.3f%% of %.1f V at %.2f times the %s power, limit %.1f%%" \
    $net_name [expr {1e3 * $drop}] $percent $supply_v $scale $case $limit_pct]
  puts [format "%s worst instance %s at (%.1f, %.1f) um, %.2f mV" $net_name $name $x $y [expr {1e3 * $pin_drop}]]
  if {$percent > $limit_pct} {
    if {$case eq "shift"} {
      fail [format "%s drop %.3f%% is over %.1f%%" $net_name $percent $limit_pct]
    } else {
      puts [format "%s drop %.3f%% is over %.1f%% in this estimate" $net_name $percent $limit_pct]
    }
  }
}

# The recording case is an estimate beside sign-off, which runs the
# workload, so it only reports.
if {$case ne "shift"} {
  set check "$check (estimate, reported only)"
}
finish $check
