# Distances of the pad-side units from their pads and SRAMs, and the worst
# setup slack of those paths in func at the slow corner

source [file join [file dirname [info script]] layout_checks common.tcl]

read_corner slow
read_layout
set block [ord::get_db_block]

proc centre {box} {
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc flops {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_flop $inst]} {
      continue
    }
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  if {[llength $found] == 0} {
    error "no flop matches $patterns"
  }
  return $found
}

proc pads {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isPad] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no pad matches $pattern"
  }
  return $found
}

proc flop_centre {insts} {
  mean_point [lmap inst $insts { centre [$inst getBBox] }]
}

# Middle of a macro's connected signal pins, which lie along one long edge
proc pin_row {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend points [centre [$iterm getBBox]]
    }
  }
  mean_point $points
}

# Macros by kind and index, as flow/macro_place.tcl finds them
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_(page_buf|parity_acc|bad_map)\\?\[(\d)\\?\]} [$inst getName] -> kind index]} {
    set macro($kind\[$index\]) $inst
  }
}
if {[array size macro] != 10} {
  error "found [array size macro] macros, not ten"
}

# Units at the pads
# Column 4 (P) and column 5 (Q) each use two accumulators, one for each open
# stripe (rtl/buffer_arbiter.sv).
set units {}
foreach {column macros} {
  0 {page_buf[0]} 1 {page_buf[1]} 2 {page_buf[2]} 3 {page_buf[3]}
  4 {parity_acc[0] parity_acc[1]} 5 {parity_acc[2] parity_acc[3]}
} {
  lappend units [list "sequencer $column" \
    [list [format {^u_core\.u_column_sequencer\\?\[%d\\?\]\.} $column]] \
    [format {^u_pad_fl_(io%d_\d|ce_n_%d)$} $column $column] [list fl_io$column* fl_ce_n\[$column\]] $macros]
}
lappend units {ingest {{^u_core\.u_ingest_deframer\.} {^u_core\.u_ingest_fifo\.}} {^u_pad_in_} {in_*} {}}
lappend units {"playback port" {{^u_core\.u_playback_port\.}} {^u_pad_pb_} {pb_*} {}}
lappend units {"SPI port" {{^u_core\.u_spi_port\.}} {^u_pad_spi_} {spi_*} {}}

# Unit centres
puts "die coordinates in um, distances Manhattan from the centre of the unit's flops"
puts [format "%-14s %6s %15s %7s %5s %8s  %s" unit flops centre spread pads to_pads "to SRAM pin rows"]
foreach unit $units {
  lassign $unit name patterns pad_pattern ports macros
  set unit_flops($name) [flops $patterns]
  set middle [flop_centre $unit_flops($name)]
  set unit_centre($name) $middle
  set spread 0.0
  foreach inst $unit_flops($name) {
    set spread [expr {$spread + [manhattan [centre [$inst getBBox]] $middle]}]
  }
  set spread [expr {$spread / [llength $unit_flops($name)]}]
  set unit_pads [pads $pad_pattern]
  set pad_centre($name) [mean_point [lmap inst $unit_pads { centre [$inst getBBox] }]]
  set to_macros [lmap name_of_macro $macros {
    format "%s %.0f" $name_of_macro [manhattan $middle [pin_row $macro($name_of_macro)]]
  }]
  puts [format "%-14s %6d %6.0f, %6.0f %7.0f %5d %8.0f  %s" $name [llength $unit_flops($name)] \
    {*}$middle $spread [llength $unit_pads] [manhattan $middle $pad_centre($name)] [join $to_macros ", "]]
}

# Pad registers of each column in the bus engine
# Write data passes d_data and fl_io_out, read data is captured in rx_data,
# eight bits of each a column.
puts ""
puts [format "%-8s %6s %15s %8s %13s" column flops centre to_pads to_sequencer]
for {set column 0} {$column < 6} {incr column} {
  set patterns {}
  for {set bit [expr {8 * $column}]} {$bit < 8 * $column + 8} {incr bit} {
    lappend patterns [format {^u_core\.u_flash_bus\.(d_data|fl_io_out|rx_data)\\?\[%d\\?\]} $bit]
  }
  set bus_flops($column) [flops $patterns]
  if {[llength $bus_flops($column)] != 24} {
    error "found [llength $bus_flops($column)] bus engine pad registers for column $column, not 24"
  }
  set middle [flop_centre $bus_flops($column)]
  puts [format "%-8d %6d %6.0f, %6.0f %8.0f %13.0f" $column [llength $bus_flops($column)] {*}$middle \
    [manhattan $middle $pad_centre(sequencer\ $column)] [manhattan $middle $unit_centre(sequencer\ $column)]]
}

# SRAM output registers, rdata[i] against the macro's A_DOUT[i]
foreach name [array names macro] {
  regexp {(\w+)\[(\d)\]} $name -> kind index
  set pattern [format {^u_core\.u_%s\\?\[%d\\?\]\.u_mem\.rdata\\?\[(\d+)\\?\]} $kind $index]
  set output_flops($name) [flops [list $pattern]]
  set distances {}
  foreach inst $output_flops($name) {
    regexp $pattern [$inst getName] -> bit
    set pin [$macro($name) findITerm "A_DOUT\[$bit\]"]
    lappend distances [manhattan [centre [$inst getBBox]] [centre [$pin getBBox]]]
  }
  set output_mean($name) [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
  set output_max($name) [tcl::mathfunc::max {*}$distances]
}

# Worst setup slack of the same paths
# The sequencer and the bus engine's registers meet in one core cycle, the
# bus engine's registers and the pads in one flash cycle.
read_mode func
set_propagated_clock [all_clocks]
puts ""
puts "parasitics [annotate_parasitics]"

foreach cell [get_cells *] {
  set sta_cell([[sta::sta_to_db_inst $cell] getName]) $cell
}

proc cells_of {insts} {
  lmap inst $insts { set ::sta_cell([$inst getName]) }
}

# Worst setup path over pairs of from and to sets: its slack and its two ends
proc worst_setup {args} {
  set worst {}
  foreach {from to} $args {
    foreach end [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_property $end startpoint] [get_property $end endpoint]]
      }
    }
  }
  return $worst
}

proc slack_of {worst} {
  if {$worst eq ""} {
    return "-"
  }
  format %.2f [lindex $worst 0]
}

# Register and pad at the two ends of a pad path
proc placed_end {pin} {
  if {[$pin is_top_level_port]} {
    set net [[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        return [$iterm getInst]
      }
    }
    error "no pad on port [get_full_name $pin]"
  }
  [sta::sta_to_db_pin $pin] getInst
}

proc pad_path_um {worst} {
  if {$worst eq ""} {
    return "-"
  }
  lassign $worst slack start end
  format %.0f [manhattan [centre [[placed_end $start] getBBox]] [centre [[placed_end $end] getBBox]]]
}

puts [format "%-14s %12s %9s %9s %9s %9s" unit "to bus regs" "pad path" "reg-pad" "to SRAM" "from SRAM"]
foreach unit $units {
  lassign $unit name patterns pad_pattern ports macros
  set cells [cells_of $unit_flops($name)]
  set port_objects [get_ports $ports]
  set to_bus {}
  set pad_registers $cells
  if {[regexp {^sequencer (\d)$} $name -> column]} {
    set pad_registers [cells_of $bus_flops($column)]
    set to_bus [worst_setup $cells $pad_registers $pad_registers $cells]
  }
  set pad_path [worst_setup $pad_registers $port_objects $port_objects $pad_registers]
  set to_sram {}
  set from_sram {}
  if {[llength $macros]} {
    set to_sram [worst_setup $cells [cells_of [lmap name_of_macro $macros { set macro($name_of_macro) }]]]
    set rdata [cells_of [concat {*}[lmap name_of_macro $macros { set output_flops($name_of_macro) }]]]
    set from_sram [worst_setup $rdata $cells]
  }
  puts [format "%-14s %12s %9s %9s %9s %9s" $name [slack_of $to_bus] [slack_of $pad_path] \
    [pad_path_um $pad_path] [slack_of $to_sram] [slack_of $from_sram]]
}

# Reads into the SRAM output registers
puts ""
puts [format "%-14s %6s %8s %8s %11s" macro flops mean_um max_um "read slack"]
foreach name [lsort [array names macro]] {
  puts [format "%-14s %6d %8.0f %8.0f %11s" $name [llength $output_flops($name)] $output_mean($name) \
    $output_max($name) [slack_of [worst_setup [cells_of $macro($name)] [cells_of $output_flops($name)]]]]
}
