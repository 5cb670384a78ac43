# DEF of a routed database for streaming, the vias that the GDS must keep,
# and the obstructions and rows that fill follows

read_db $::env(GDS_ODB)
set block [ord::get_db_block]
write_def $::env(GDS_DEF)

# Via count of signal and supply wiring
set signal 0
set special 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        incr signal
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        incr special
      }
    }
  }
}
set out [open $::env(GDS_DEF).vias w]
puts $out "signal $signal"
puts $out "special $special"
close $out
puts "vias: $signal signal, $special special"

# Obstructions of the block (the keep-out), in microns
set out [open $::env(GDS_DEF).nofill w]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $out [list [[$box getTechLayer] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $out

# Row grid: height and the y of the first row, in microns
set rows [$block getRows]
if {[llength $rows] == 0} {
  error "no rows in the database"
}
set first [lindex $rows 0]
set out [open $::env(GDS_DEF).rows w]
puts $out [list [ord::dbu_to_microns [[$first getSite] getHeight]] \
  [ord::dbu_to_microns [lindex [$first getOrigin] 1]]]
close $out
