# Power of every cell and macro at the typical corner, with stated
# activities, for the static IR analysis (ir.tcl)

source [file join [file dirname [info script]] common.tcl]

set case $::env(IR_CASE)
set work $::env(IR_WORK)
file mkdir $work
read_corner typ
read_layout
set block [ord::get_db_block]
switch $case {
  shift { read_mode shift }
  record { read_mode func }
  default { error "unknown IR case $case" }
}
set_propagated_clock [all_clocks]
puts "parasitics [annotate_parasitics]"

# Clock multiplexers
# OpenSTA's activity propagation crashes in Power::findActivity while it
# evaluates the clock multiplexers' function in func, where some of their
# arcs are disabled. Their outputs get the activity of the clock they carry
# instead. Activities here are densities in changes per ns, because
# -activity with -clock takes the period of a generated clock's source.
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_mux2_2" *] -filter "direction == output"] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks]} {
    set period [get_property [lindex $clocks 0] period]
    set_power_activity -pins $pin -density [expr {2.0 / $period}] -duty 0.5
  } else {
    set_power_activity -pins $pin -activity 0 -duty 0
  }
}

# Activity of the register outputs and the inputs. The logic behind them
# takes the activity that OpenSTA propagates from there, glitches aside.
set flops [get_cells -filter "ref_name =~ sg13g2_*df*" *]
switch $case {
  shift {
    # Every scan flop's group clock pulses once in each 40 ns shift cycle,
    # and the shifted pattern changes a flop's state in about half of the
    # cycles. The tester drives the scan inputs alike and holds the other
    # inputs.
    set density [expr {0.5 / 40.0}]
    set_power_activity -input -activity 0
    set_power_activity -input_ports [get_ports fl_io4*] -density $density -duty 0.5
    set scan_flops [get_cells -filter "ref_name == sg13g2_sdfrbpq_1" *]
    set_power_activity -pins [get_pins -of_objects $scan_flops -filter "lib_pin_name == Q"] \
      -density $density -duty 0.5
    puts "activity: [llength $scan_flops] scan flops and the scan inputs at 0.5 per 40 ns shift cycle"
  }
  record {
    # Recording moves 40 MB/s, one 32-bit word in about twelve core cycles,
    # through logic that also counts, addresses and streams to the flash.
    # We take 0.1 changes per cycle of its own clock at every register
    # output and at every input, an estimate in place of the workload.
    # The power calculation ignores case analysis, so the mode pins and the
    # reset are held here.
    set_power_activity -input -density [expr {0.1 / 8.474}] -duty 0.5
    set_power_activity -input_ports [get_ports {test_mode scan_en rst_n}] -activity 0
    foreach flop $flops {
      set clocks [get_property [get_pins -of_objects $flop -filter "lib_pin_name == CLK"] clocks]
      if {[llength $clocks]} {
        lappend outputs([get_name [lindex $clocks 0]]) [get_pins -of_objects $flop -filter "lib_pin_name == Q"]
      }
    }
    foreach clock [array names outputs] {
      set_power_activity -pins $outputs($clock) -density [expr {0.1 / [get_property [get_clocks $clock] period]}] -duty 0.5
      puts "activity: [llength $outputs($clock)] flops at 0.1 per $clock cycle"
    }
  }
}

report_power

# Power of every standard cell and macro; pads are left out, as in sign-off
set scene [sta::cmd_scene]
set total 0.0
set count 0
set file [open $work/power.txt w]
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set type [[$inst getMaster] getType]
  if {$type ne "BLOCK" && ![string match CORE* $type]} {
    continue
  }
  set power [lindex [sta::instance_power $cell $scene] 3]
  # The antenna diode's Liberty gives its input a negative rise energy, so a
  # diode sums to about -0.06 pW; anything below -1 nW is an error.
  if {![string is double -strict $power] || $power < -1e-9 || $power > 1} {
    error "no power for [$inst getName] ($power)"
  }
  puts $file [list [$inst getName] $power]
  set total [expr {$total + $power}]
  incr count
}
close $file
puts [format "power of %d cells and macros %.2f mW, pads left out" $count [expr {1e3 * $total}]]
