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

# Untouched wires become special
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      # The shape is the via's outline, so its origin is found from the
      # via's own box about its origin.
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$shape getBox]
      set outline [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$box xMin] - [$outline xMin]}] \
        [expr {[$box yMin] - [$outline yMin]}] NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held, [dict size $touched] to route"

set_routing_resources
global_route -verbose
detailed_route -output_drc $reports/$::env(ECO_STEP)_drc.rpt -verbose 1
write_def $::env(ECO_ROUTED)
