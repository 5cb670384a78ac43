# Floorplan: die, core rows, tracks and the pad ring

source [file dirname [info script]]/setup.tcl

# Netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
read_verilog $results/1_2_yosys.v
link_design lamphun
constrain

# Die and core
# The core side is a whole number of 30.24 um steps, the least common
# multiple of the site width (0.48) and the row height (3.78), so the core
# stays square on both grids. After the clock tree and repair the cells and
# macros cover 2,366,000 um2, which at 53% of the core less the keep-out
# needs 2,134 um. We take 71 steps (2,147.04 um, 52.4%), and the die leaves
# the same 56 um between the pads and the core for the core ring and the
# pads' wires as the pad-limited die of 2,840 um did.
set die_um 2900
set step_um 30.24
set core_um [expr {71 * $step_um}]
set core_x [expr {round(($die_um - $core_um) / 2 / 0.48) * 0.48}]
set core_y [expr {round(($die_um - $core_um) / 2 / 3.78) * 3.78}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_um $die_um] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_um}] [expr {$core_y + $core_um}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pad rows
set bond_um 70
set seal_um 70
set pad_depth_um 180
set pad_width_um 80
set corner_um 180
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth_um
make_fake_io_site -name IOLibCSite -width $corner_um -height $pad_depth_um
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset [expr {$bond_um + $seal_um}]

# Pinout, west and east from south to north, south and north from west to east
set pinout(IO_WEST) {
  fl_io1_0 fl_io1_1 fl_io1_2 fl_io1_3 fl_io1_4 fl_io1_5 fl_io1_6 fl_io1_7
  fl_ce_n_1 fl_wp_n fl_rb_n fl_cle vdd_west vss_west fl_ale fl_we_n fl_re_n
  iovdd_west fl_ce_n_0
  fl_io0_0 fl_io0_1 fl_io0_2 fl_io0_3 fl_io0_4 fl_io0_5 fl_io0_6 fl_io0_7
}
set pinout(IO_SOUTH) {
  fl_io2_0 fl_io2_1 fl_io2_2 fl_io2_3 fl_io2_4 fl_io2_5 fl_io2_6 fl_io2_7
  fl_ce_n_2 vdd_south vss_south iovss_south fl_ce_n_3
  fl_io3_0 fl_io3_1 fl_io3_2 fl_io3_3 fl_io3_4 fl_io3_5 fl_io3_6 fl_io3_7
}
set pinout(IO_EAST) {
  fl_io4_0 fl_io4_1 fl_io4_2 fl_io4_3 fl_io4_4 fl_io4_5 fl_io4_6 fl_io4_7
  fl_ce_n_4 rst_n test_mode vdd_east vss_east iovdd_east scan_en irq fl_ce_n_5
  fl_io5_0 fl_io5_1 fl_io5_2 fl_io5_3 fl_io5_4 fl_io5_5 fl_io5_6 fl_io5_7
}
set pinout(IO_NORTH) {
  pb_valid pb_data_3 pb_data_2 pb_data_1 pb_data_0 pb_clk iovss_north clk
  vdd_north vss_north in_clk in_data_0 in_data_1 in_data_2 in_data_3 in_valid
  spi_sclk spi_cs_n spi_mosi spi_miso
}

# Pads are spread evenly in whole microns. A supply pad breaks the kit's rules
# where it abuts another pad, so every gap beside one is at least 2 um and
# takes an I/O filler.
set row_start [expr {$bond_um + $seal_um + $corner_um}]
set row_um [expr {$die_um - 2 * $row_start}]
foreach row {IO_WEST IO_SOUTH IO_EAST IO_NORTH} {
  set pads $pinout($row)
  set count [llength $pads]
  set gaps [lrepeat [expr {$count + 1}] 0]
  for {set i 0} {$i < $count} {incr i} {
    if {[regexp {^(io)?v(dd|ss)_} [lindex $pads $i]]} {
      lset gaps $i 2
      lset gaps [expr {$i + 1}] 2
    }
  }
  set spare [expr {$row_um - $count * $pad_width_um - [tcl::mathop::+ {*}$gaps]}]
  if {$spare < 0} {
    error "row $row is $spare um short"
  }
  set share [expr {$spare / ($count + 1)}]
  for {set i 0} {$i <= $count} {incr i} {
    lset gaps $i [expr {[lindex $gaps $i] + $share}]
  }
  set leftover [expr {$spare - $share * ($count + 1)}]
  lset gaps 0 [expr {[lindex $gaps 0] + $leftover / 2}]
  set position [expr {$row_start + [lindex $gaps 0]}]
  for {set i 0} {$i < $count} {incr i} {
    place_pad -row $row -location $position u_pad_[lindex $pads $i]
    set position [expr {$position + $pad_width_um + [lindex $gaps [expr {$i + 1}]]}]
  }
}

# Every pad instance must have a place in the pinout
set unplaced {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match PAD* [[$inst getMaster] getType]]} {
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced]} {
  error "pads missing from the pinout: $unplaced"
}

# Supplies of the pad ring and the core
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

# Corners, fillers, bond pads
place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-$bond_um}]]
remove_io_rows
global_connect

# Synthesis buffers go before placement
remove_buffers

report_design_area
save_stage 2_1_floorplan
