# Session set-up shared by the stages

set_thread_count $::env(NUM_CORES)
set platform $::env(FLOW_PLATFORM)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# Liberty views
# Up to placement the stages read the slow corner alone. From the clock tree
# on, a stage sets flow_corners to {slow fast} before sourcing this file, so
# that hold is repaired at the fast corner.
if {![info exists flow_corners]} {
  set flow_corners {slow}
}
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
}
foreach corner $flow_corners {
  lassign [dict get $corner_views $corner] cells pads sram_corner
  set corner_arg [expr {[llength $flow_corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$corner_arg $platform/lib/$cells.lib
  read_liberty {*}$corner_arg $platform/lib/$pads.lib
  foreach sram $srams {
    read_liberty {*}$corner_arg $sram_dir/lib/${sram}_$sram_corner.lib
  }
}

# Constraints, wire models and the cells that the resizer and scan
# replacement must not pick, once a design is linked
proc constrain {} {
  read_sdc $::env(FLOW_SDC)
  source $::platform/setRC.tcl
  calibrated_rc
  set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2}
}

# Wire parasitics of the estimates, fitted to sign-off's extraction
# The platform's values come from other designs' correlation. Fitted by
# least squares over the 65,123 nets of the fifth sign-off run's routed
# chip (runs/wire_rc.rst, flow/fit_wire_rc.py), its slow-corner extraction
# gives every routing layer 0.44 ohm/um and each via 20 ohm, where the
# platform has 0.63 to 2.5 ohm/um and 2 ohm; and the capacitance of
# Metal5 is 0.187 fF/um at the nominal rules, where the platform has
# 0.086, so that a 940 um Metal5 net estimated at 100 fF at global route
# was extracted at 236 fF. For placement, the wire's figures are those of
# all signal nets and all clock nets (clock nets' capacitance is 0.182
# fF/um, where the platform has 0.145), and the resistance that of nets
# over 100 um, vias included. Sign-off scales the capacitance by 1.12 at
# the slow corner and 0.88 at the fast one, and the estimates follow.
proc calibrated_rc {} {
  set scales {slow 1.12 typ 1.0 fast 0.88}
  foreach corner $::flow_corners {
    set scale [dict get $scales $corner]
    set corner_arg [expr {[llength $::flow_corners] > 1 ? [list -corner $corner] : {}}]
    foreach {layer capacitance} {
      Metal2 1.767E-04
      Metal3 1.825E-04
      Metal4 1.948E-04
      Metal5 1.870E-04
    } {
      set_layer_rc {*}$corner_arg -layer $layer -resistance 4.4E-04 \
        -capacitance [expr {$scale * $capacitance}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc {*}$corner_arg -via $via -resistance 2.0E-02
    }
    set_wire_rc {*}$corner_arg -signal -resistance 1.24E-03 -capacitance [expr {$scale * 1.864E-04}]
    set_wire_rc {*}$corner_arg -clock -resistance 1.24E-03 -capacitance [expr {$scale * 1.818E-04}]
  }
}

# Routing resources of every global route, incremental ones too
# No macro lets a vertical track through, so every net whose pins stand
# on both sides of a macro goes round it on Metal2 or Metal4, and the
# columns beside the macros carry them all. With Metal2 derated by 0.35 and
# Metal4 by 0.1, the route's rip-up pushed such nets round whole macro
# stacks: on the tree stage of c99d96e, 695 nets ran over twice their pin
# box plus 300 um before repair, with 11.49 m of wire. On the same
# placement, with Metal4 free of derating the count was 237 (10.18 m), and
# with Metal2 at 0.2 as well 84 (9.54 m, no overflow); Metal3 and Metal5 at
# 0.2 and 0 gave 73 (runs/grt_layers.rst). Metal2 keeps 0.2 for the cells'
# pin access and the SRAM pin rows, Metal3 0.3 for the other half of it.
proc set_routing_resources {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.2
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment Metal4 0.0
  set_global_routing_layer_adjustment Metal5 0.1
}

# Setup repair to a margin
# repair_timing's default phase (LEGACY) left the eighth run's global-route
# estimate at -0.47 ns on 283 endpoints: it stopped after 1,200 iterations
# with 8 buffers and 12 resized cells, on no progress of the total negative
# slack for two cycles. On the same database the WNS and TNS phases reached
# +0.001 ns with 56 buffers, but they take only negative slack and leave
# -setup_margin unused. So the margin goes into the clocks' setup
# uncertainty (constraints/chip.sdc) for the repair and comes out after it;
# with 0.8 ns the estimate ended at +0.43 ns after 253 buffers
# (runs/eighth_signoff.rst).
proc repair_setup_to_margin {margin} {
  set sdc [file join [file dirname $::env(FLOW_SDC)] chip.sdc]
  set f [open $sdc]
  set text [read $f]
  close $f
  if {![regexp {set_clock_uncertainty -setup ([0-9.]+) \[all_clocks\]} $text -> base]} {
    error "no setup uncertainty for all clocks in $sdc"
  }
  set_clock_uncertainty -setup [expr {$base + $margin}] [all_clocks]
  repair_timing -setup -phases {WNS TNS} -max_utilization 72 -repair_tns 100
  set_clock_uncertainty -setup $base [all_clocks]
}

proc load_stage {name} {
  read_db $::results/$name.odb
  constrain
}

proc save_stage {name} {
  write_db $::results/$name.odb
  puts "saved $::results/$name.odb"
}

# The clock multiplexer that drives a flop's clock pin through clock gates
# and inverters, with the number of inversions and whether a gate lies on
# the way; empty where the clock comes another way (the pad clock directly,
# SPI select, a divider)
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  set inversions 0
  set gated 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set cell [$driver getInst]
    if {[string match sg13g2_mux2_* [[$cell getMaster] getName]] && [string match *u_mux_* [$cell getName]]} {
      return [list $cell $inversions $gated]
    }
    switch -glob [[$cell getMaster] getName] {
      sg13g2_inv_* {
        incr inversions
        set iterm [$cell findITerm A]
      }
      sg13g2_buf_* {
        set iterm [$cell findITerm A]
      }
      sg13g2_slgcp_* - sg13g2_lgcp_* {
        set gated 1
        set iterm [$cell findITerm CLK]
      }
      default {
        return {}
      }
    }
  }
}

# Shift slot of a clock multiplexer: group g shifts in slot g, the flash
# domain in slot 0, the playback, ingest and SPI domains in slot 3
proc shift_slot {mux} {
  set name [$mux getName]
  if {[regexp {u_mux_grp\\?\[(\d)\\?\]} $name -> group]} {
    return $group
  }
  if {[string match *u_mux_flash.* $name]} {
    return 0
  }
  if {[regexp {u_mux_(playback|ingest|spi)\.} $name]} {
    return 3
  }
  error "no shift slot for clock multiplexer $name"
}
