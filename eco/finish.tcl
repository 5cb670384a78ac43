# The spliced chip: antennas, then the final database, netlist and DEF
# Diodes on a rerouted net are placed among locked cells, and their nets go
# back to eco/route.tcl for another round (ECO_NEXT names its files).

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
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

if {[check_antennas]} {
  set before {}
  foreach net [$block getNets] {
    dict set before [$net getName] [llength [$net getITerms]]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  remove_fillers
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
  }
  repair_antennas -ratio_margin 10
  set diodes {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
      lappend diodes [$inst getName]
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  set touched {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [dict exists $before [$net getName]] &&
        [dict get $before [$net getName]] != [llength [$net getITerms]]} {
      lappend touched [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco finish: diodes on [llength $touched] nets, routed again"
  set f [open $::env(ECO_NEXT).txt w]
  puts $f [join $touched \n]
  close $f
  set f [open $::env(ECO_NEXT)_cells.txt w]
  puts $f [join $diodes \n]
  close $f
  write_def $::env(ECO_NEXT).def
  exit
}
check_antennas -report_file $reports/6_final_antennas.rpt
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "eco finish: unrouted nets remain"
}
save_stage 6_final
write_def $results/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results/6_final.v
