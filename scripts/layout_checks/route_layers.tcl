# Routed signal and clock wires stay on Metal1 to Metal5
# Stands in for the sign-off routing check's top_layer item, which also
# counts the pad nets by the TopMetal2 pins of the pads and bond pads.

source [file join [file dirname [info script]] common.tcl]

set check "routing layers"
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
read_layout
set block [ord::get_db_block]

set nets 0
set segments 0
set above {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr nets
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op != $odb::dbWireDecoder_PATH && $op != $odb::dbWireDecoder_JUNCTION &&
        $op != $odb::dbWireDecoder_SHORT && $op != $odb::dbWireDecoder_VWIRE} {
      continue
    }
    incr segments
    set layer [[$decoder getLayer] getName]
    if {$layer ni $allowed} {
      lappend above "[$net getName] on $layer"
      break
    }
  }
}
puts "routed signal and clock nets: $nets, wire paths: $segments"
if {$nets == 0} {
  fail "no routed net in the database"
}
foreach item [lrange $above 0 9] {
  puts "  $item"
}
if {[llength $above]} {
  fail "[llength $above] routed nets above Metal5"
}
finish $check
