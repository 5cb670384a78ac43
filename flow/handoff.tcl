# Hand-off views of the final database at the corner HANDOFF_CORNER, in two
# sessions. HANDOFF_PASS=outputs writes the SPEF, at the slow corner the
# abstract LEF, and the timing model with the flash data pins as outputs.
# HANDOFF_PASS=inputs reads that SPEF back, writes the model with those pins
# as inputs and merges the two into lamphun_<corner>.lib. Every corner runs
# in sessions of its own, since with several corners loaded every view takes
# the slow corner's clock-to-output.

set corner $::env(HANDOFF_CORNER)
set pass $::env(HANDOFF_PASS)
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

read_db $::env(HANDOFF_ODB)
set spef $handoff/lamphun_$corner.spef

if {$pass eq "outputs"} {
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
  # each corner's SPEF says so through its capacitance unit.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  exec sed -i "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef

  # Abstract
  if {$corner eq "slow"} {
    write_abstract_lef $handoff/lamphun.lef
  }
}

# Flash data pins as one direction
# write_timing_model takes only ports that are inputs or outputs, so it
# gives the bidirectional flash data pins no arc. Each pass declares them one
# way before the timer builds its graph. The SPEF and the abstract above are
# written first, because they carry the database's directions. A second
# direction in the same session, after sta::network_changed, gave a model
# without the clock tree arcs, so each direction has a session of its own.
set direction [dict get {outputs OUTPUT inputs INPUT} $pass]
set bidirectional {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] eq "INOUT" && [$bterm getSigType] eq "SIGNAL"} {
    $bterm setIoType $direction
    lappend bidirectional [$bterm getName]
  }
}
puts "[llength $bidirectional] bidirectional pins as [string tolower $direction]s: [lsort -dictionary $bidirectional]"

# Model constraints
# constraints/handoff/func_model.sdc times the flash and playback pins
# against clk. It lies outside constraints/*.sdc, whose content stamps the
# flow from the floorplan on.
read_sdc constraints/handoff/func_model.sdc
set_propagated_clock [all_clocks]
read_spef $spef
report_parasitic_annotation

set model [file join $handoff logs lamphun_${corner}_$pass.lib]
write_timing_model -library_name lamphun_$corner -cell_name lamphun $model

# Merge of the two passes
# A model's lines with a mark in place of each pin's timing groups, and the
# groups by pin. The writer orders a pin's groups differently from one
# session to the next, so they are compared as sets.
proc split_model {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set rest {}
  set groups [dict create]
  set pin ""
  set group ""
  foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} {
      set pin $name
      dict set groups $pin {}
    } elseif {$pin ne "" && $line eq "      timing() \{"} {
      set group $line
      continue
    }
    if {$group ne ""} {
      append group "\n$line"
      if {$line eq "      \}"} {
        dict lappend groups $pin $group
        set group ""
      }
      continue
    }
    if {$pin ne "" && $line eq "    \}"} {
      lappend rest "<arcs $pin>"
      set pin ""
    }
    lappend rest $line
  }
  return [list $rest $groups]
}

if {$pass eq "inputs"} {
  lassign [split_model [file join $handoff logs lamphun_${corner}_outputs.lib]] outputs output_groups
  lassign [split_model $model] inputs input_groups
  if {$outputs ne $inputs} {
    error "the two passes' models differ outside their timing groups"
  }
  set merged {}
  set count 0
  foreach line $outputs {
    if {![regexp {^<arcs (.+)>$} $line -> pin]} {
      lappend merged $line
      continue
    }
    set groups [dict get $output_groups $pin]
    if {$pin in $bidirectional} {
      lappend groups {*}[dict get $input_groups $pin]
    } elseif {[lsort $groups] ne [lsort [dict get $input_groups $pin]]} {
      error "the two passes' models differ in the timing groups of $pin"
    }
    lappend merged {*}$groups
    incr count [llength $groups]
  }
  set file [open $handoff/lamphun_$corner.lib w]
  puts -nonewline $file [join $merged "\n"]
  close $file
  puts "lamphun_$corner.lib: $count timing groups, the [llength $bidirectional] bidirectional pins' from both passes"
}
