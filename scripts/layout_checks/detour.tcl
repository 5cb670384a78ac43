# Signal nets routed far beyond their pin box

source [file join [file dirname [info script]] common.tcl]

set check "detour"
set limit [expr {[info exists ::env(DETOUR_MAX_NETS)] ? $::env(DETOUR_MAX_NETS) : 40}]
set factor 2.0
set margin_um 300.0
read_layout
set block [ord::get_db_block]

# Half perimeter of the box around the centres of the net's pins
proc hpwl {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {[llength $boxes] < 2} {
    return -1
  }
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

# Centre-line length of the routed wire, vias counting zero
proc wire_length {wire} {
  set length 0
  set last {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$last ne ""} {
        lassign $last x0 y0
        incr length [expr {abs($x - $x0) + abs($y - $y0)}]
      }
      set last [list $x $y]
    } elseif {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
              || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set last {}
    }
  }
  return $length
}

# A guide is a strip one gcell wide along one segment of the global route,
# or a single gcell where the route changes layer. Each strip counts from the
# centre of its first gcell to that of its last, so via and pin gcells add
# nothing. On nets whose guides the detailed router followed this came within
# 1% of the routed length in total, but a net inside one gcell reads zero.
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set width [$box dx]
    set height [$box dy]
    incr length [expr {max($width, $height) - min($width, $height)}]
  }
  return $length
}

proc driver {net} {
  set iterm [$net getFirstOutput]
  if {$iterm ne "NULL"} {
    return [[[$iterm getInst] getMaster] getName]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return "port [$bterm getName]"
    }
  }
  return "none"
}

# Signal nets of two pins or more. Clock and supply nets are left out, and
# so are special nets, because the pads join their bond pads by abutment.
set nets {}
set wired 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set box [hpwl $net]
  if {$box < 0} {
    continue
  }
  lappend nets $net $box
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
set count [expr {[llength $nets] / 2}]

# Detailed wire where there is any, else the global-route guides
if {$wired} {
  set source "routed wire"
  set measured $wired
} elseif {$guided} {
  set source "global-route guides"
  set measured $guided
} else {
  fail "no wire and no global-route guides on any of $count signal nets"
  finish $check
}
puts "length from $source, $measured of $count signal nets of two pins or more"
if {$measured < $count} {
  fail "[expr {$count - $measured}] signal nets have no $source"
}

set margin [ord::microns_to_dbu $margin_um]
set total 0
set excess 0
set over 0
set rows {}
foreach {net box} $nets {
  if {$wired} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set length [wire_length $wire]
  } else {
    set length [guide_length $net]
  }
  set total [expr {$total + $length}]
  set allowed [expr {$factor * $box + $margin}]
  if {$length > $allowed} {
    incr over
    set excess [expr {$excess + $length - $box}]
  }
  lappend rows [list [expr {$length - $allowed}] $net $length $box]
}

set mm [expr {1000.0 * [$block getDbUnitsPerMicron]}]
puts [format "detour: %d nets over 2 x box + %.0f um, %.1f mm excess of %.1f mm routed" \
  $over $margin_um [expr {$excess / $mm}] [expr {$total / $mm}]]

# Worst ten by how far they pass the allowance
puts [format "  %-60s %10s %10s  %s" net "routed um" "box um" driver]
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
  lassign $row beyond net length box
  puts [format "  %-60s %10.1f %10.1f  %s" [$net getName] [um $length] [um $box] [driver $net]]
}

puts "limit $limit nets"
if {$over > $limit} {
  fail "$over nets routed over 2 x box + [format %.0f $margin_um] um, limit $limit"
}
finish $check
