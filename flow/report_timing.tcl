# Timing of a stage's database by unit: worst slack per path group, the
# failing endpoints summed by the units at either end, and the worst paths
# with their logic depth

source [file dirname [info script]]/setup.tcl
set stage $::env(FLOW_REPORT_STAGE)
load_stage $stage
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
if {[string index $stage 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The register's hierarchy without the core prefix, or the port
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {![string match */* $name]} {
    return "port $name"
  }
  set cell [file dirname $name]
  regsub {^u_core\.} $cell {} cell
  regsub {\.[^.]+$} $cell {} unit
  return $unit
}

proc report_line {channel end} {
  set pins [[$end path] pins]
  set cells {}
  set buffers 0
  foreach pin $pins {
    if {![string match */* [get_full_name $pin]]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[lsearch -exact $cells $name] < 0} {
      lappend cells $name
      if {[string match sg13g2_buf_* [get_property [get_lib_cells -of_objects $cell] name]]} {
        incr buffers
      }
    }
  }
  set levels [expr {max(0, [llength $cells] - 2)}]
  puts $channel [format "%8.3f %4d %4d  %-40s -> %s" [expr {[$end slack] * 1e9}] $levels $buffers \
    [unit_of [[[$end path] start_path] pin]] [unit_of [$end pin]]]
}

# Path ends live only until the next search, so each is read at once.
set report [open $reports/${stage}_paths.txt w]
puts $report "Setup at the slow corner, $stage"
puts $report ""
puts $report "Worst slack and failing endpoints by path group (ns)"
set pairs {}
foreach group [sta::path_group_names] {
  set worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]
  if {![llength $worst]} {
    continue
  }
  set worst_slack [expr {[[lindex $worst 0] slack] * 1e9}]
  set count 0
  set total 0.0
  foreach end [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max 0.0] {
    set slack [expr {[$end slack] * 1e9}]
    set key [list [unit_of [[[$end path] start_path] pin]] [unit_of [$end pin]]]
    if {[dict exists $pairs $key]} {
      lassign [dict get $pairs $key] pair_count pair_worst
      dict set pairs $key [list [incr pair_count] [expr {min($pair_worst, $slack)}]]
    } else {
      dict set pairs $key [list 1 $slack]
    }
    incr count
    set total [expr {$total + $slack}]
  }
  puts $report [format "  %-24s worst %8.3f  failing %6d  total %10.1f" $group $worst_slack $count $total]
}

puts $report ""
puts $report "Failing endpoints by start and end unit"
puts $report "  count    worst  start -> end"
set rows {}
dict for {key value} $pairs {
  lappend rows [concat $value $key]
}
foreach row [lsort -real -index 1 $rows] {
  lassign $row count worst start finish
  puts $report [format "  %5d %8.3f  %s -> %s" $count $worst $start $finish]
}

puts $report ""
puts $report "Worst 60 endpoints"
puts $report "   slack levels bufs  start -> end"
foreach end [find_timing_paths -path_delay max -group_path_count 60 -endpoint_path_count 1 -sort_by_slack] {
  report_line $report $end
}
close $report

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -digits 3 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
puts "wrote $reports/${stage}_paths.txt"
