# Read-back of the hand-off views: HANDOFF_READ=views reads the abstract and
# one corner's Liberty into OpenROAD, HANDOFF_READ=timing reads the netlist
# with one corner's SPEF and one mode's SDC into OpenSTA.

set handoff [file normalize $::env(HANDOFF_DIR)]
set corner $::env(HANDOFF_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2
set report [open $handoff/readback.txt a]

proc note {text} {
  puts $::report $text
  flush $::report
  puts $text
}

proc fail {text} {
  note "FAIL $text"
  close $::report
  exit 1
}

# Output of a command, for the report and for the checks that read it
proc capture {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} {
    fail "$script: $message"
  }
  return $text
}

switch $::env(HANDOFF_READ) {
  views {
    note "== abstract and Liberty, $corner corner (OpenROAD)"
    set platform $::env(FLOW_PLATFORM)
    capture {read_lef $platform/lef/sg13g2_tech.lef}
    capture {read_lef $handoff/lamphun.lef}
    capture {read_liberty $handoff/lamphun_$corner.lib}
    note "read_lef sg13g2_tech.lef lamphun.lef, read_liberty lamphun_$corner.lib"

    # The abstract as a block in a top of its own
    set top [file join $handoff logs readback_top.v]
    set file [open $top w]
    puts $file "module handoff_top;\n  lamphun u_lamphun ();\nendmodule"
    close $file
    capture {read_verilog $top}
    capture {link_design handoff_top}
    set master [[ord::get_db] findMaster lamphun]
    if {$master eq "NULL"} {
      fail "no master lamphun in the abstract"
    }
    set instance [[ord::get_db_block] findInst u_lamphun]
    note [format "link_design handoff_top: u_lamphun of %s, class %s, %.2f x %.2f um" [$master getName] \
      [$master getType] [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]

    # Signal pins of the abstract against the Liberty cell's
    set lef_pins {}
    set supply_pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$mterm getName]
      } else {
        lappend lef_pins [$mterm getName]
      }
    }
    set lib_cell [get_lib_cells lamphun_$corner/lamphun]
    set lib_pins {}
    foreach pin [get_pins -of_objects [get_cells u_lamphun]] {
      if {[get_property $pin lib_pin_name] ne ""} {
        lappend lib_pins [get_property $pin lib_pin_name]
      }
    }
    set missing [lmap name $lef_pins {expr {$name in $lib_pins ? [continue] : $name}}]
    set extra [lmap name $lib_pins {expr {$name in $lef_pins ? [continue] : $name}}]
    note "abstract: [llength $lef_pins] signal pins, supplies [lsort $supply_pins];\
      Liberty cell [get_full_name $lib_cell]: [llength $lib_pins] pins on the instance"
    if {[llength $missing] || [llength $extra]} {
      fail "pins of the abstract without Liberty pin: [lrange $missing 0 9], Liberty pins without abstract pin: [lrange $extra 0 9]"
    }

    # Clock-to-output arcs of the model, to compare the corners
    set arcs [capture {report_edges -from [get_pins u_lamphun/clk]}]
    set delays [regexp -all -inline {\d+\.\d+} $arcs]
    if {![llength $delays]} {
      fail "no timing arc from clk in lamphun_$corner.lib"
    }
    note [format "arcs from clk: %d values, largest %.3f ns" [llength $delays] [tcl::mathfunc::max {*}$delays]]

    # Pins that the model times, from its text
    set file [open $handoff/lamphun_$corner.lib]
    set pin ""
    set timed {}
    set arcs 0
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
      } elseif {[regexp {^\s*timing\(\)} $line]} {
        lappend timed $pin
        incr arcs
      }
    }
    close $file
    set untimed [lmap name $lef_pins {expr {$name in $timed ? [continue] : $name}}]
    note "timing groups: $arcs on [llength [lsort -unique $timed]] pins; pins without one: [join $untimed { }]"
  }

  timing {
    set mode $::env(HANDOFF_MODE)
    note "== netlist, SPEF $corner, SDC $mode (OpenSTA)"
    set corner_views {
      slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
      typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
      fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
    }
    lassign [dict get $corner_views $corner] cells pads sram_corner
    set libraries [list $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib \
      $kit/libs.ref/sg13g2_io/lib/sg13g2_io_$pads.lib]
    foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
      lappend libraries $kit/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
    }
    foreach library $libraries {
      capture {read_liberty $library}
    }
    note "read_liberty [join [lmap library $libraries {file tail $library}] {, }]"

    # Netlist
    # Cells without a Liberty view become black boxes. Only the pad ring's
    # physical cells may be among them.
    set messages [capture {read_verilog $handoff/lamphun.v}]
    append messages [capture {link_design lamphun}]
    set black_boxes [lsort -unique [lmap {match name} [regexp -all -inline {module (\S+) not found} $messages] {set name}]]
    note "read_verilog lamphun.v, link_design lamphun: [llength [get_cells *]] instances,\
      [llength [get_ports *]] ports, black boxes: [join $black_boxes {, }]"
    foreach name $black_boxes {
      if {![string match sg13g2_Filler* $name] && $name ne "sg13g2_Corner" && ![string match bondpad_* $name]} {
        fail "cell $name of the netlist has no Liberty view"
      }
    }

    # Parasitics
    set messages [capture {read_spef $handoff/lamphun_$corner.spef}]
    if {[regexp -line {^(Error|Warning).*$} $messages line]} {
      fail "read_spef lamphun_$corner.spef: $line"
    }
    set annotation [capture {report_parasitic_annotation}]
    note "read_spef lamphun_$corner.spef: [string map {"\n" " "} [string trim $annotation]]"

    # Constraints, from the folder, which holds the shared file where the
    # mode files source it
    cd $handoff
    set messages [capture {read_sdc constraints/$mode.sdc}]
    if {[regexp -line {^(Error|Warning).*$} $messages line]} {
      fail "read_sdc constraints/$mode.sdc: $line"
    }
    set_propagated_clock [all_clocks]
    note "read_sdc constraints/$mode.sdc: [llength [all_clocks]] clocks, propagated"

    # Timing
    note [string trim [capture {report_tns -digits 3}]]
    note [string trim [capture {report_wns -digits 3}]]
    note [string trim [capture {report_tns -min -digits 3}]]
    note [string trim [capture {report_wns -min -digits 3}]]
    note [string trim [capture {report_checks -path_delay max -format summary -group_path_count 1 -digits 3}]]

    # Flash pins at the board load
    set flash [get_ports fl_*]
    set flash_captures [get_pins */D]
    foreach delay {max min} {
      note "flash pins, $delay, data in"
      note [string trim [capture {report_checks -from $flash -to $flash_captures -path_delay $delay \
        -format summary -group_path_count 1 -digits 3}]]
      note "flash pins, $delay, data out"
      note [string trim [capture {report_checks -to $flash -path_delay $delay \
        -format summary -group_path_count 1 -digits 3}]]
    }
  }

  default {
    fail "unknown read-back $::env(HANDOFF_READ)"
  }
}

note ""
close $report
