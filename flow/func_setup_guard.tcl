# Nets near func's setup limit, held fixed in the capture-mode hold session
#
# Capture's clock pulse comes once in four test clock periods, so the hold
# repair in capture sees some 30 ns of setup slack on every path and may
# put delay cells anywhere. On the thirteenth run's first global route it
# put three sg13g2_dlygate4sd3_1 (2.6 ns at the slow corner) on the paths
# from the clock generator's flash_phase[0] into the column sequencers,
# whose misses in capture were at most 0.09 ns, and func setup on the
# estimate fell from +0.32 to -0.55 ns on 118 endpoints. This session
# reads func at the slow corner on the same database and lists every net
# whose driver's setup slack is under FLOW_GUARD_NS (1.0 ns in
# flow/flow.mk); flow/grt_hold_fast.tcl keeps those nets untouched in
# capture and repairs with buffers alone. On that database the guard held
# 2,535 nets, the session put 57 buffers, capture hold reached its 0.2 ns
# margin and func setup stayed +0.32 ns (with 130 nets under 0.6 ns held
# and delay cells allowed, -0.55 ns; with 2,535 held, -0.35 ns).

set flow_corners {slow}
set ::env(FLOW_SDC) [file normalize [file dirname [info script]]/../constraints/func.sdc]
source [file dirname [info script]]/setup.tcl
load_stage $::env(FLOW_HOLD_FROM)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max

set guard_ns $::env(FLOW_GUARD_NS)
set guarded {}
set read 0
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
  set slack [get_property $pin slack_max]
  incr read
  if {![string is double -strict $slack]} {
    error "no setup slack read at [get_full_name $pin]: $slack"
  }
  if {$slack < $guard_ns} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
      dict set guarded [$net getName] 1
    }
  }
}
if {$read == 0} {
  error "no output pin read"
}
set f [open $::env(FLOW_GUARD_FILE) w]
foreach name [dict keys $guarded] {
  puts $f $name
}
close $f
puts "func setup guard: [dict size $guarded] nets under $guard_ns ns of setup slack, of $read output pins,\
  written to $::env(FLOW_GUARD_FILE)"
