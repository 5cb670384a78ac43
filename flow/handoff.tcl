# Hand-off views of the final database at the corner HANDOFF_CORNER: SPEF,
# Liberty and, at the slow corner, the abstract LEF. Every corner runs in a
# session of its own, since with several corners loaded every view takes the
# slow corner's clock-to-output.

set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set platform $::env(FLOW_PLATFORM)
set kit $::env(PDK_ROOT)/ihp-sg13g2
set_thread_count $::env(NUM_CORES)

# Liberty views of the corner; the SRAMs' fast view is at -55 C
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cells pads sram_corner
read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/$pads.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $kit/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# Functional mode
read_db $::env(HANDOFF_ODB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Kit via resistances
# The database keeps the flow's set_layer_rc values, a tenth of the kit's
# for the vias, so the cut layers get the kit's tech LEF values back before
# extraction.
set tech [ord::get_db_tech]
set lef [open $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer ""
foreach line [split [read $lef] "\n"] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^END\s} $line]} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    puts "via resistance $layer $ohms ohm"
  }
}
close $lef

# Parasitics
# The kit's extraction rules hold one nominal model. Sign-off takes the
# capacitance 12% up at the slow corner and 12% down at the fast one, and
# each corner's SPEF says so through its capacitance unit. The timer sees
# the extracted wires only once the SPEF is read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $handoff/lamphun_$corner.spef
write_spef $spef
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
exec sed -i "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef
read_spef $spef
report_tns
report_wns

# Timing model and abstract
write_timing_model -library_name lamphun_$corner -cell_name lamphun $handoff/lamphun_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $handoff/lamphun.lef
}
