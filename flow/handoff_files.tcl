# Constraints, scan chain map and IR summaries of the hand-off (tclsh)

package require json

set handoff $::env(HANDOFF_DIR)
set config $::env(SIGNOFF_CONFIG)
set signoff $::env(SIGNOFF_OUT)
set shift_ir $::env(HANDOFF_SHIFT_IR)
set database $::env(HANDOFF_ODB)

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# Sign-off run
# The run must have judged this database and read these constraints.
set run [json::json2dict [read_text $signoff/report.json]]
set inputs [dict get $run inputs]
set hash [lindex [exec sha256sum $database] 0]
set key [string map [list [pwd]/ {}] $database]
if {![dict exists $inputs $key] || [dict get $inputs $key] ne $hash} {
  error "the sign-off run in $signoff did not judge $key (sha256 $hash)"
}

# Constraints
# Each mode's files as the sign-off configuration lists them, and every file
# that they source, under the same relative paths
set modes {}
set sdc_files {}
foreach {match name files} [regexp -all -inline {\[\[mode\]\]\s*name\s*=\s*"([^"]+)"\s*sdc\s*=\s*\[([^\]]*)\]} [read_text $config]] {
  lappend modes $name
  foreach path [regexp -all -inline {"[^"]+"} $files] {
    set path [string trim $path {"}]
    if {![dict exists $inputs $path] || [dict get $inputs $path] ne [lindex [exec sha256sum $path] 0]} {
      error "$path differs from the file that the sign-off run in $signoff read"
    }
    lappend sdc_files $path
  }
}
if {$modes ne $::env(HANDOFF_MODES)} {
  error "$config lists the modes $modes, the hand-off reads $::env(HANDOFF_MODES)"
}
foreach path $sdc_files {
  foreach {match sourced} [regexp -all -line -inline {^\s*source\s+(\S+)} [read_text $path]] {
    lappend sdc_files $sourced
  }
}
foreach path [lsort -unique $sdc_files] {
  file mkdir [file join $handoff [file dirname $path]]
  file copy -force $path [file join $handoff $path]
  puts "constraints $path"
}

# Scan chain map
# The placement's map gives chain, slot, length and pads. A chain's group
# is its slot, so the group is added to every chain line.
set map "# Scan chain map of lamphun, written at placement by flow/scan_stitch.tcl.\n"
append map "# A chain line gives the chain, its group and shift slot, its length and its scan-in and\n"
append map "# scan-out pads. Group g shifts on clk_shift<g> in slot g, together with the flash domain\n"
append map "# in slot 0 and the playback, ingest and SPI domains in slot 3. The flops of a chain\n"
append map "# follow from scan-in to scan-out.\n"
set chains 0
set flops 0
set length 0
foreach line [split [string trimright [read_text $::env(HANDOFF_CHAINS)] "\n"] "\n"] {
  if {[regexp {^chain (\d+) slot (\d+) length (\d+) (in \S+ out \S+)$} $line -> chain slot chain_length pads]} {
    if {$flops != $length} {
      error "chain [expr {$chains - 1}] lists $flops flops for length $length"
    }
    append map "chain $chain group $slot slot $slot length $chain_length $pads\n"
    incr chains
    set flops 0
    set length $chain_length
  } elseif {[regexp {^  \S+$} $line]} {
    append map "$line\n"
    incr flops
  } else {
    error "unparsed line in $::env(HANDOFF_CHAINS): $line"
  }
}
if {$flops != $length || $chains != 8} {
  error "the chain map holds $chains chains, the last with $flops flops for length $length"
}
write_text $handoff/scan_chains.txt $map
puts "scan chain map: $chains chains"

# Feed points of the core grid in the sign-off configuration
set feeds ""
foreach {match net points} [regexp -all -inline {sources\.(VDD|VSS)\s*=\s*\[((?:\[[^]]*\],?\s*)+)\]} [read_text $config]] {
  foreach {point layer x y} [regexp -all -inline {\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)} $points] {
    append feeds [format "  %-4s %-10s %8.2f %8.2f\n" $net $layer $x $y]
  }
}
if {$feeds eq ""} {
  error "no feed points in the \[power\] table of $config"
}

# Recording IR from the sign-off run
set checks [dict get $run checks]
proc items {checks name} {
  set text ""
  foreach item [dict get $checks $name items] {
    append text [format "  %-10s %-5s %s\n" [dict get $item name] [dict get $item status] [dict get $item text]]
  }
  foreach note [dict get $checks $name notes] {
    append text "  note: $note\n"
  }
  return $text
}
set summary "Static IR in recording, from the sign-off run\n\n"
append summary "run:      $signoff, signoff [dict get $run version], verdict [dict get $run verdict]\n"
append summary "database: $key, sha256 $hash\n\n"
append summary "Power and activity (check power, [dict get $checks power status]):\n[items $checks power]"
set file [open $signoff/activity/run.log]
while {[gets $file line] >= 0} {
  if {[string match "FIGURE *" $line] || [string match "*workload*" $line]} {
    append summary "  activity run: [string trim $line]\n"
  }
}
close $file
append summary "\n"
append summary "Feed points (net, layer, x, y in um; $config, \[power\]):\n$feeds\n"
append summary "Drop per rail (check ir, [dict get $checks ir status]):\n[items $checks ir]\n"
append summary [format "%-4s %14s %18s %10s\n" rail "grid power W" "worst drop V" "drop %"]
foreach rail {VDD VSS} {
  set log [read_text $signoff/ir/$rail.log]
  if {![regexp {Total power\s*:\s*(\S+)} $log -> power] || ![regexp {Worstcase IR drop:\s*(\S+)} $log -> drop]
      || ![regexp {Percentage drop\s*:\s*(\S+)} $log -> percent]} {
    error "no IR report in $signoff/ir/$rail.log"
  }
  append summary [format "%-4s %14s %18s %10s\n" $rail $power $drop $percent]
  file copy -force $signoff/ir/$rail.log $handoff/ir/record/$rail.log
  file copy -force $signoff/ir/$rail.voltage.csv $handoff/ir/record/$rail.voltage.csv
}
write_text $handoff/ir/record/summary.txt $summary
puts "recording IR from $signoff"

# Shift IR from the project's check
# The result must be newer than the database.
foreach name {power.txt VDD.csv VSS.csv} {
  if {[file mtime $shift_ir/$name] < [file mtime $database]} {
    error "$shift_ir/$name is older than $database"
  }
}
set supply_v 1.2
set scale 1.25
set total 0.0
set count 0
set file [open $shift_ir/power.txt]
while {[gets $file line] >= 0} {
  set total [expr {$total + [lindex $line 1]}]
  incr count
}
close $file
set written [clock format [file mtime $shift_ir/power.txt] -format "%Y-%m-%d %H:%M" -gmt 1]
set summary "Static IR in scan shift, from make check-shift-ir\n\n"
append summary "result:   $shift_ir, written $written UTC, after the database\n"
append summary "database: $key\n\n"
append summary [format "Power: %.2f mW over %d cells and macros at the typical corner, pads left out,\nanalysed at %.2f times: %.2f mW (scripts/layout_checks/power.tcl and ir.tcl)\n\n" \
  [expr {1e3 * $total}] $count $scale [expr {1e3 * $scale * $total}]]
append summary "Activity (scripts/layout_checks/power.tcl): every scan flop's output and the scan\n"
append summary "inputs (fl_io4) at 0.5 changes per 40 ns shift cycle, the other inputs held, and the\n"
append summary "logic behind them at the activity that OpenSTA propagates.\n\n"
append summary "Feed points (net, layer, x, y in um): the strap over each core supply pad's pin,\n"
append summary "found by scripts/layout_checks/ir.tcl, which are the points of $config, \[power\]:\n$feeds\n"
append summary "Worst drop at a supply pin of a cell or macro, limit 2.0%:\n"
append summary [format "%-4s %10s %8s  %s\n" rail "drop mV" "drop %" "instance at x, y um"]
foreach rail {VDD VSS} {
  set csv [open $shift_ir/$rail.csv]
  gets $csv
  set worst ""
  while {[gets $csv line] >= 0} {
    lassign [split $line ","] name terminal layer x y voltage
    set drop [expr {$rail eq "VDD" ? $supply_v - $voltage : $voltage}]
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop $name $x $y]
    }
  }
  close $csv
  if {$worst eq ""} {
    error "no voltages in $shift_ir/$rail.csv"
  }
  lassign $worst drop name x y
  append summary [format "%-4s %10.2f %8.3f  %s at %.1f, %.1f\n" $rail [expr {1e3 * $drop}] \
    [expr {100.0 * $drop / $supply_v}] $name $x $y]
  file copy -force $shift_ir/$rail.csv $handoff/ir/shift/$rail.voltage.csv
}
file copy -force $shift_ir/power.txt $handoff/ir/shift/power.txt
write_text $handoff/ir/shift/summary.txt $summary
puts "shift IR from $shift_ir"
