# Picture of a stage's database: the placement, the grid, the units in
# colour or the estimated routing congestion (FLOW_IMAGE_VIEW = placement,
# grid, units or congestion)

read_db $::env(FLOW_RESULTS)/$::env(FLOW_IMAGE_STAGE).odb
set view placement
if {[info exists ::env(FLOW_IMAGE_VIEW)]} {
  set view $::env(FLOW_IMAGE_VIEW)
}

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

proc draw_layout {} {
  global view unit_groups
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
  set width [expr {[info exists ::env(FLOW_IMAGE_WIDTH)] ? $::env(FLOW_IMAGE_WIDTH) : 1600}]
  save_image -width $width $::env(FLOW_REPORTS)/$::env(FLOW_IMAGE_STAGE)_$view.png
}
gui::show draw_layout false
