# Area of hold buffers against all standard-cell area

source [file join [file dirname [info script]] common.tcl]

set check "hold buffer share"
set limit_pct 8.0
read_layout
set block [ord::get_db_block]
if {![tree_built]} {
  fail "no clock tree, so no hold repair yet: a group multiplexer drives more than 8 loads"
  finish $check
}

# Hold buffers are the cells whose names begin with hold: repair_timing
# -hold names its buffers hold1, hold2 and so on, and the flow names the
# delay cells that it inserts by hand for hold alike. Standard cells are
# every CORE class but fill and decap (CORE SPACER). Pads, bond pads,
# corners and macros are left out.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}
if {$cell_area <= 0} {
  fail "no standard cells"
  finish $check
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts "counted: cells named hold* against every standard cell but fill and decap"
puts [format "hold buffers %d, %.1f um2 of %.1f um2 standard-cell area" $hold_count $hold_area $cell_area]
dict for {name count} $hold_masters {
  puts "  $name $count"
}
puts [format "hold buffer share %.2f%%, limit %.1f%%" $share $limit_pct]
if {$share >= $limit_pct} {
  fail [format "hold buffers are %.2f%% of the standard-cell area" $share]
}
finish $check
