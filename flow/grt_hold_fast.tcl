# Hold at the fast corner on global-route parasitics, one mode a session
#
# Hold at the fast corner is repaired at placement, to 0.2 ns. On the first
# chip built on the fitted wire estimate, clock nets of the group trees ran
# round the macros once routed (347 fF on a net of one load), so registers
# of one group came up to 0.8 ns apart and sign-off missed hold by 0.32 ns
# in func and 0.41 ns in shift. This stage's estimate read the same paths
# at -0.27 ns, so hold is repaired here on the routes, in func, in shift
# and then in capture (FLOW_HOLD_MODE), with only the fast corner loaded.
# Capture joined after the eleventh run: repaired at placement alone, its
# paths from the clock generator's flash_phase[1] into sequencers 2 and 3
# missed hold by up to 0.12 ns extracted at the fast corner.

set hold_mode $::env(FLOW_HOLD_MODE)
set flow_corners {fast}
set ::env(FLOW_SDC) [file normalize [file dirname [info script]]/../constraints/$hold_mode.sdc]
source [file dirname [info script]]/setup.tcl
load_stage $::env(FLOW_HOLD_FROM)
set_propagated_clock [all_clocks]

# In shift only the chain steps and the scan inputs are repaired here, as
# in the test-hold stage (flow/repair_test_hold.tcl)
if {$hold_mode eq "shift"} {
  set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
  set functional_data [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == D"]
  set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
  set_false_path -hold -to [concat $functional_data $sram_inputs]
}

# In capture the paths from the ingest and SPI domains' registers are cut
# for this session, but for those into the synchronisers' first stages.
# Those domains cross into the core's in func, and a capture-mode hold
# buffer on such a crossing may sit on a path that func times in one
# clock: in the twelfth run's first route this session put 1.3 ns of delay
# cells on the path from the ingest FIFO's memory into its word register,
# which the read pointer's path in clk_core shares, and setup in func fell
# from +0.34 to -0.10 ns on this estimate. Those crossings were repaired at
# placement (flow/repair_test_hold.tcl), where the setup repair at global
# route comes after. A synchroniser's first stage takes its one crossing
# wire and nothing that func times in one clock, and cut with the rest,
# the ingest FIFO's write_gray[4] into its stage1 missed hold by 0.065 ns
# extracted at the fast corner in capture (twelfth run), so those
# endpoints stay in the session.
if {$hold_mode eq "capture"} {
  set crossing_sources {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_*df* [$master getName]] || [$master findMTerm CLK] eq "NULL"} {
      continue
    }
    set source [clock_source $inst]
    if {[llength $source] && [regexp {u_mux_(ingest|spi)} [[lindex $source 0] getName]]} {
      lappend crossing_sources [get_cells [$inst getName]]
    }
  }
  if {![llength $crossing_sources]} {
    error "no register of the ingest or SPI domain found"
  }
  set cut_endpoints {}
  set kept 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    if {[string match *u_sync*.stage1* [get_full_name [get_cells -of_objects $pin]]]} {
      incr kept
      continue
    }
    lappend cut_endpoints $pin
  }
  if {!$kept} {
    error "no synchroniser first stage found"
  }
  set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
  set cut_endpoints [concat $cut_endpoints \
    [get_pins -of_objects $srams -filter "direction == input"] [all_outputs]]
  puts "capture: hold from [llength $crossing_sources] ingest and SPI registers cut for this session,\
    to [llength $cut_endpoints] endpoints; $kept synchroniser first-stage pins kept"
  set_false_path -hold -from $crossing_sources -to $cut_endpoints

  # Nets near func's setup limit stay untouched (flow/func_setup_guard.tcl)
  set block [ord::get_db_block]
  set guard_file [open $::env(FLOW_GUARD_FILE)]
  set guarded_nets {}
  foreach name [split [string trim [read $guard_file]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "guarded net $name not found"
    }
    $net setDoNotTouch 1
    lappend guarded_nets $net
  }
  close $guard_file
  puts "capture: [llength $guarded_nets] nets near func's setup limit held untouched"

  # Buffers only, no delay cells: one sg13g2_dlygate4sd3_1 adds about
  # 0.4 ns at the fast corner and 0.9 ns at the slow one, where this
  # session's misses need at most 0.29 ns (0.09 ns and the margin). On the
  # thirteenth run's route the session put three of them on one path that
  # func times, 2.6 ns at the slow corner.
  set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
}

estimate_parasitics -global_routing
report_worst_slack -min
report_tns -min

set_routing_resources
set_placement_padding -global -left 1 -right 1
# A margin of 0.1 ns left hold missed by up to 0.055 ns extracted at the
# fast corner in the eighth run (parity accumulators' SRAM address pins and
# read registers' scan inputs), so the margin is 0.2 ns.
repair_timing -hold -hold_margin 0.2 -max_utilization 72 -max_buffer_percent 5
if {[info exists guarded_nets]} {
  foreach net $guarded_nets {
    $net setDoNotTouch 0
  }
}
global_route -start_incremental
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $reports/$::env(FLOW_HOLD_TO)_congestion.rpt
estimate_parasitics -global_routing
puts "after hold repair at the fast corner in $hold_mode:"
report_worst_slack -min
report_tns -min
check_placement -verbose
report_design_area
save_stage $::env(FLOW_HOLD_TO)
