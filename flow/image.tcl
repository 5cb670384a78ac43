# Picture of a stage's database: the placement, the grid, the units in
# colour or the estimated routing congestion (FLOW_IMAGE_VIEW = placement,
# grid, units or congestion), with the macros and pad groups named

read_db $::env(FLOW_RESULTS)/$::env(FLOW_IMAGE_STAGE).odb
set view placement
if {[info exists ::env(FLOW_IMAGE_VIEW)]} {
  set view $::env(FLOW_IMAGE_VIEW)
}
set width [expr {[info exists ::env(FLOW_IMAGE_WIDTH)] ? $::env(FLOW_IMAGE_WIDTH) : 1600}]

# Unit colours: highlight group and the instance name patterns in it
set unit_groups {
  0 {*u_column_sequencer??0??.* *u_column_sequencer??1??.*}
  1 {*u_column_sequencer??2??.* *u_column_sequencer??3??.*}
  2 {*u_column_sequencer??4??.* *u_column_sequencer??5??.*}
  3 {*u_flash_bus.*}
  4 {*u_stripe_manager.* *u_block_allocator.*}
  5 {*u_stripe_encoder.* *u_buffer_arbiter.*}
  6 {*u_playback_reconstructor.*}
  7 {*u_ingest_* *u_playback_port.* *u_spi_port.* *u_register_file.* *u_clock_reset.*}
}

# Macro roles, by instance name, and pad groups, by pad name
set macro_labels {
  {page_buf\\?\[(\d)\\?\]} {"page buffer %1$s" "column %1$s"}
  {parity_acc\\?\[0\\?\]} {"parity accumulator 0" "P of even stripes"}
  {parity_acc\\?\[1\\?\]} {"parity accumulator 1" "P of odd stripes"}
  {parity_acc\\?\[2\\?\]} {"parity accumulator 2" "Q of even stripes"}
  {parity_acc\\?\[3\\?\]} {"parity accumulator 3" "Q of odd stripes"}
  {bad_map\\?\[0\\?\]} {"bad-block bitmap 0" "columns 0 to 2"}
  {bad_map\\?\[1\\?\]} {"bad-block bitmap 1" "columns 3 to 5"}
}
set pad_labels {
  {^u_pad_fl_io0_} fl_io0 {^u_pad_fl_io1_} fl_io1 {^u_pad_fl_io2_} fl_io2
  {^u_pad_fl_io3_} fl_io3 {^u_pad_fl_io4_} fl_io4 {^u_pad_fl_io5_} fl_io5
  {^u_pad_fl_(cle|ale|we_n|re_n|wp_n|rb_n)$} strobes
  {^u_pad_in_} in_* {^u_pad_pb_} pb_* {^u_pad_spi_} spi_* {^u_pad_clk$} clk
}

# Lines of text centred on the middle of a set of placed instances
proc label_instances {insts lines size color} {
  set boxes [lmap inst $insts { $inst getBBox }]
  set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] \
    + [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]) / 2000.0}]
  set y [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
    + [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]) / 2000.0}]
  set die [[ord::get_db_block] getDieArea]
  set line_um [expr {1.3 * $size * [ord::dbu_to_microns [$die dx]] / $::width}]
  set y [expr {$y + ([llength $lines] - 1) * $line_um / 2}]
  foreach line $lines {
    add_label -position [list $x $y] -anchor center -color $color -size $size $line
    set y [expr {$y - $line_um}]
  }
}

proc draw_layout {} {
  global view unit_groups macro_labels pad_labels width
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible [expr {$view eq "grid"}]
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible [expr {$view eq "grid"}]
  gui::set_display_controls "Nets/Ground" visible [expr {$view eq "grid"}]
  if {$view eq "congestion"} {
    gui::set_heatmap RUDY rebuild
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    gui::dump_heatmap RUDY $::env(FLOW_REPORTS)/$::env(FLOW_IMAGE_STAGE)_rudy.csv
  }
  if {$view eq "units"} {
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      foreach {group patterns} $unit_groups {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            gui::highlight_inst $name $group
            break
          }
        }
      }
    }
  }

  # Labels sized for the picture shrunk to about half its width
  gui::set_display_controls "Misc/Labels" visible true
  set macros 0
  set labelled 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      incr macros
      foreach {pattern lines} $macro_labels {
        if {[regexp $pattern [$inst getName] -> index]} {
          label_instances $inst [lmap line $lines { format $line $index }] \
            [expr {round($width / 64.0)}] white
          incr labelled
        }
      }
    }
    if {[[$inst getMaster] isPad]} {
      foreach {pattern text} $pad_labels {
        if {[regexp $pattern [$inst getName]]} {
          lappend pad_group($text) $inst
        }
      }
    }
  }
  if {$labelled != $macros} {
    error "$labelled of $macros placed macros have a label"
  }
  foreach {pattern text} $pad_labels {
    if {[info exists pad_group($text)]} {
      label_instances $pad_group($text) [list $text] [expr {round($width / 70.0)}] yellow
    }
  }
  save_image -width $width $::env(FLOW_REPORTS)/$::env(FLOW_IMAGE_STAGE)_$view.png
}
gui::show draw_layout false
