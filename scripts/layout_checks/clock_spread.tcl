# Balance of the four core group clocks in func, at one corner

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set check "clock spread, $corner corner"
set limit_ps 100.0
read_corner $corner
read_layout
if {![tree_built]} {
  fail "no clock tree: a group multiplexer drives more than 8 loads"
  finish $check
}
read_mode func
set_propagated_clock [all_clocks]
puts "parasitics [annotate_parasitics]"

# Arrival of the rising edge of clk_core at every flop of a group, the
# falling edge where the tree inverts it
foreach pin [get_pins */CLK] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![is_flop $inst]} {
    continue
  }
  lassign [clock_group $inst] group inverted
  if {$group < 0} {
    continue
  }
  set arrival [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
  if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
    fail "no clock arrival at [get_full_name $pin] ($arrival)"
    continue
  }
  lappend arrivals($group) [expr {1000.0 * $arrival}]
}

# Figures per group
puts [format "%-6s %6s %9s %9s %9s" group flops min_ps mean_ps max_ps]
set means {}
set everything {}
foreach group {0 1 2 3} {
  if {![info exists arrivals($group)]} {
    fail "group $group has no flops"
    continue
  }
  set values $arrivals($group)
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend means $mean
  lappend everything {*}$values
  puts [format "%-6d %6d %9.1f %9.1f %9.1f" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
if {[llength $means] == 4} {
  set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  set overall [expr {[tcl::mathfunc::max {*}$everything] - [tcl::mathfunc::min {*}$everything]}]
  puts [format "spread of group means %.1f ps, limit %.0f ps (the specification's group balance)" \
    $spread $limit_ps]
  puts [format "spread of all group flops %.1f ps (not judged)" $overall]
  if {$spread > $limit_ps} {
    fail [format "group means spread %.1f ps, over %.0f ps" $spread $limit_ps]
  }
}
finish $check
