# Manifest of the hand-off folder (tclsh)

set handoff $::env(HANDOFF_DIR)
set database [string map [list [pwd]/ {}] $::env(HANDOFF_ODB)]
set variant $::env(FLOW_VARIANT)
set stage $::env(HANDOFF_STAGE)
set commit [exec git rev-parse HEAD]
set changed [lmap line [split [exec git status --porcelain --untracked-files=no] "\n"] {lindex $line end}]
set flow "flow variant $variant, stage $stage"

# Source of every file, by name
set sources [list \
  lamphun.gds "$::env(HANDOFF_GDS): $flow, streamed with seal ring and fill (flow/gds.mk)" \
  lamphun.v "$::env(HANDOFF_NETLIST): $flow, scan-inserted netlist without filler cells" \
  lamphun.lef "flow/handoff.tcl on $database: $flow, abstract" \
  lamphun_*.lib "flow/handoff.tcl on $database: $flow, timing model in func against clk (constraints/handoff/func_model.sdc), two sessions per corner" \
  lamphun_*.spef "flow/handoff.tcl on $database: $flow, extracted with the kit's rules, capacitance scaled 1.12 slow and 0.88 fast as sign-off does" \
  constraints/*.sdc "the modes' files of $::env(SIGNOFF_CONFIG), equal to those the sign-off run read, and the file they source" \
  scan_chains.txt "$::env(HANDOFF_CHAINS): $flow, written at placement by flow/scan_stitch.tcl" \
  ir/record/* "sign-off run $::env(SIGNOFF_OUT) on $database (checks power and ir)" \
  ir/shift/* "make check-shift-ir, $::env(HANDOFF_SHIFT_IR), on $database" \
  readback.txt "flow/handoff_readback.tcl: OpenROAD and OpenSTA on the files above" \
  logs/lamphun_*.lib "flow/handoff.tcl: one pass of the timing model, the flash data pins as outputs or as inputs, merged into lamphun_<corner>.lib" \
  logs/* "sessions of make handoff-views" \
]

set text "Hand-off of lamphun\n\n"
append text "commit:       $commit\n"
if {[llength $changed]} {
  append text "              with local changes to [join $changed {, }]\n"
}
append text "database:     $database ($flow), written [clock format [file mtime $::env(HANDOFF_ODB)] -format {%Y-%m-%d %H:%M} -gmt 1] UTC\n"
append text "sign-off run: $::env(SIGNOFF_OUT)\n"
append text "shift IR:     $::env(HANDOFF_SHIFT_IR)\n"
append text "built:        [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC by make handoff-views\n"
set report [open $handoff/readback.txt]
set readback [read $report]
close $report
set failed [regexp -all -line {^FAIL } $readback]
append text "read-back:    [regexp -all -line {^== } $readback] reads, $failed failed (readback.txt)\n\n"

append text [format "%-28s %12s  %s\n" file bytes source]
set files [lsort [concat [glob -nocomplain -directory $handoff -tails *] [glob -nocomplain -directory $handoff -tails */*] \
  [glob -nocomplain -directory $handoff -tails */*/*]]]
foreach path $files {
  if {[file isdirectory $handoff/$path] || $path eq "MANIFEST.txt"} {
    continue
  }
  set source ""
  foreach {pattern text_source} $sources {
    if {[string match $pattern $path]} {
      set source $text_source
      break
    }
  }
  if {$source eq ""} {
    error "no source known for $path"
  }
  append text [format "%-28s %12d  %s\n" $path [file size $handoff/$path] $source]
}

set file [open $handoff/MANIFEST.txt w]
puts -nonewline $file $text
close $file
puts $text
