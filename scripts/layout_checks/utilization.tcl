# Utilization of the core less the north-east keep-out, with the core's
# shape and the keep-out itself

source [file join [file dirname [info script]] common.tcl]

set check "utilization"
set target_pct 53.0
set tolerance_pct 2.0
set keepout_um 300.0
read_layout
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Die and core
puts [format "die %.2f x %.2f um" [um [$die dx]] [um [$die dy]]]
puts [format "core %.2f x %.2f um at (%.2f, %.2f)" [um [$core dx]] [um [$core dy]] \
  [um [$core xMin]] [um [$core yMin]]]
if {[$core dx] != [$core dy]} {
  fail [format "core is %.2f by %.2f um, not square" [um [$core dx]] [um [$core dy]]]
}

# Keep-out, a hard blockage in the north-east corner of the core
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  fail "no hard placement blockage in the north-east corner of the core"
} elseif {abs([um [$keepout getDX]] - $keepout_um) > 0.001 || abs([um [$keepout getDY]] - $keepout_um) > 0.001} {
  fail [format "keep-out is %.2f by %.2f um, not %.0f um square" [um [$keepout getDX]] \
    [um [$keepout getDY]] $keepout_um]
} else {
  puts [format "keep-out %.0f x %.0f um at (%.2f, %.2f)" $keepout_um $keepout_um \
    [um [$keepout xMin]] [um [$keepout yMin]]]
}

# Standard cells (no fill or decap) and macros
set cell_area 0.0
set macro_area 0.0
set unplaced 0
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type ne "BLOCK" && (![string match CORE* $type] || $type eq "CORE_SPACER")} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  if {$keepout ne "" && [$box xMax] > [$keepout xMin] && [$box yMax] > [$keepout yMin]
      && [$box xMin] < [$keepout xMax] && [$box yMin] < [$keepout yMax]} {
    lappend intruders [$inst getName]
  }
}
if {$unplaced} {
  fail "$unplaced cells or macros are not placed"
}
if {[llength $intruders]} {
  fail "[llength $intruders] instances lie in the keep-out: [lrange $intruders 0 4]"
}

# Utilization
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $keepout_um * $keepout_um}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
puts [format "cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2" $cell_area $macro_area $free_area]
puts [format "utilization %.2f%%, target %.0f%% +/- %.0f points" $utilization $target_pct $tolerance_pct]
if {abs($utilization - $target_pct) > $tolerance_pct} {
  fail [format "utilization %.2f%% is outside %.0f%% +/- %.0f points" $utilization $target_pct $tolerance_pct]
}
finish $check
