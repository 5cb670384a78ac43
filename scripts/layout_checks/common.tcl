# Set-up shared by the layout checks

set project [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_PLATFORM)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set failures 0

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc finish {check} {
  if {$::failures} {
    puts "$check: FAIL ($::failures)"
    exit 1
  }
  puts "$check: PASS"
  exit 0
}

# Liberty views of one corner; the SRAMs' fast view is at -55 C
proc read_corner {corner} {
  set ::check_corner $corner
  switch $corner {
    slow { lassign {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} cells pads sram }
    typ { lassign {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C} cells pads sram }
    fast { lassign {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C} cells pads sram }
    default { error "unknown corner $corner" }
  }
  read_liberty $::platform/lib/sg13g2_stdcell_$cells.lib
  read_liberty $::platform/lib/sg13g2_io_$pads.lib
  foreach macro $::srams {
    read_liberty $::sram_dir/lib/${macro}_$sram.lib
  }
}

proc read_layout {} {
  if {![file isfile $::env(ODB)]} {
    error "no database $::env(ODB)"
  }
  read_db $::env(ODB)
  puts "database $::env(ODB)"
}

# The constraints of one mode, read from the project's root as sign-off does
proc read_mode {mode} {
  set here [pwd]
  cd $::project
  read_sdc constraints/$mode.sdc
  cd $here
}

# Parasitics: a given SPEF, else extraction of a routed database, else the
# global route, else the placement estimate
proc annotate_parasitics {} {
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    report_worst_slack -max
    return "SPEF $::env(SPEF)"
  }
  source $::platform/setRC.tcl
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      # The kit's rules hold one nominal model, and sign-off scales the
      # capacitance by 1.12 at the slow corner and 0.88 at the fast one
      # (the C_UNIT of its SPEF), so the extraction read back here is
      # scaled the same for the corner that read_corner loaded.
      set scale 1.0
      if {[info exists ::check_corner]} {
        set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $::check_corner]
      }
      set spef [file join $::env(LAYOUT_CHECK_WORK) extracted.spef]
      file mkdir $::env(LAYOUT_CHECK_WORK)
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
      write_spef $spef
      if {$scale != 1.0} {
        set spef_scaled [file join $::env(LAYOUT_CHECK_WORK) extracted_$::check_corner.spef]
        exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $spef_scaled
        set spef $spef_scaled
      }
      read_spef $spef
      # Arrivals asked of a pin before the first full timing update crashed
      # OpenSTA (pinVertices) on the routed database.
      report_worst_slack -max
      return "extracted from the routing into $spef, capacitance scaled by $scale"
    }
  }
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return "estimated from the global route"
  }
  estimate_parasitics -placement
  return "estimated from the placement"
}

# Group of a flop and whether its clock arrives inverted: trace its clock
# pin back through the tree's buffers and inverters and any clock gate to a
# group multiplexer. The group is -1 for other clocks.
proc clock_group {inst} {
  set iterm [$inst findITerm CLK]
  set inversions 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      return {-1 0}
    }
    set driver [[$net getFirstOutput] getInst]
    if {[regexp {^u_core\.u_clock_reset\.u_mux_grp\\?\[(\d)\\?\]\.u_func\.u_cell$} [$driver getName] -> group]} {
      return [list $group [expr {$inversions % 2}]]
    }
    switch -glob [[$driver getMaster] getName] {
      sg13g2_buf_* - sg13g2_dlygate* { set iterm [$driver findITerm A] }
      sg13g2_inv_* {
        incr inversions
        set iterm [$driver findITerm A]
      }
      sg13g2_slgcp_* - sg13g2_lgcp_* { set iterm [$driver findITerm CLK] }
      default { return {-1 0} }
    }
  }
}

proc is_flop {inst} {
  set master [$inst getMaster]
  expr {[string match sg13g2_*df* [$master getName]] && [$master findMTerm CLK] ne "NULL"}
}

# A clock tree is in place once no group multiplexer drives more loads than
# the kit's fanout limit of 8
proc tree_built {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^u_core\.u_clock_reset\.u_mux_grp\\?\[\d\\?\]\.u_func\.u_cell$} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] - 1 > 8} {
      return 0
    }
    incr muxes
  }
  expr {[info exists muxes] && $muxes == 4}
}
