# Route of the nets that the ECO touched, every other wire held
# The detailed router routes again every net that has a regular wire, so in
# this scratch session each untouched net becomes special, its shapes
# special wires that the router must keep clear of. The session reads the
# DEF: from the database the conversion crashes. eco/splice.py takes the
# touched nets' new wires back into the patched DEF.

source flow/setup.tcl
set platform_lef $::env(FLOW_PLATFORM)/lef
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
read_lef $platform_lef/sg13g2_io.lef
read_lef $platform_lef/bondpad_70x70.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
read_def $::env(ECO_DEF)
constrain
set block [ord::get_db_block]

set f [open $::env(ECO_NETS)]
set touched {}
foreach name [split [string trim [read $f]] \n] {
  dict set touched $name 1
}
close $f
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

# Room round the new cells
# A held wire on Metal1 or Metal2 over a new cell or beside it can leave
# the cell's pins no access, and the router then shorts into it, so such
# nets are routed again as well. The cells are binned on a 10 um grid.
set room_um [expr {[info exists ::env(ECO_ROOM_UM)] ? $::env(ECO_ROOM_UM) : 2}]
set margin [expr {round($room_um * [$block getDbUnitsPerMicron])}]
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
set room {}
set f [open $::env(ECO_CELLS)]
foreach name [split [string trim [read $f]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco route: no cell $name"
  }
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  for {set x [expr {[lindex $area 0] / $bin}]} {$x <= [lindex $area 2] / $bin} {incr x} {
    for {set y [expr {[lindex $area 1] / $bin}]} {$y <= [lindex $area 3] / $bin} {incr y} {
      dict lappend room $x,$y $area
    }
  }
}
close $f

proc in_room {box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $::bin}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $::bin}]
  if {![dict exists $::room $x,$y]} {
    return 0
  }
  foreach area [dict get $::room $x,$y] {
    if {[$box xMin] < [lindex $area 2] && [$box xMax] > [lindex $area 0] &&
        [$box yMin] < [lindex $area 3] && [$box yMax] > [lindex $area 1]} {
      return 1
    }
  }
  return 0
}

set low_layers [expr {[info exists ::env(ECO_ROOM_LAYERS)] ? $::env(ECO_ROOM_LAYERS) : {Metal1 Metal2}}]
set released 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  $paths begin $wire
  set near 0
  while {!$near && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer in $low_layers && [in_room [$shape getBox]]} {
        set near 1
        break
      }
    }
  }
  if {$near} {
    dict set touched [$net getName] 1
    odb::dbWire_destroy $wire
    incr released
  }
}
puts "eco route: $released nets beside the new cells routed again"

# Untouched wires become special
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held, [dict size $touched] to route"

# Route
# Held wires cannot make way, so a short or spacing error against one is
# left to another attempt, in a new session, which routes that net again
# too: the held nets met are written beside the DEF that this attempt would
# have written, and no DEF comes out.
set_routing_resources
set iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 12}]
set report $reports/$::env(ECO_STEP)_drc.rpt
global_route
detailed_route -output_drc $report -verbose 1 -droute_end_iter $iterations
set f [open $report]
set text [read $f]
close $f
set errors [regexp -all {violation type} $text]
puts "eco route: [dict size $touched] nets routed, $errors violations"
if {$errors > 0} {
  set met {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set met $name 1
    }
  }
  set f [open $::env(ECO_ROUTED).release w]
  puts $f [join [dict keys $met] \n]
  close $f
  puts "eco route: [dict size $met] held nets met, to be routed again"
  exit
}
write_def $::env(ECO_ROUTED)
set f [open $::env(ECO_ROUTED).nets w]
puts $f [join [dict keys $touched] \n]
close $f
