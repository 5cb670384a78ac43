# Hold repair of the paths that only a test mode has, one mode and one
# corner a session

set test_mode $::env(FLOW_TEST_MODE)
set flow_corners [list $::env(FLOW_TEST_CORNER)]
set ::env(FLOW_SDC) [file normalize [file dirname [info script]]/../constraints/$test_mode.sdc]
source [file dirname [info script]]/setup.tcl
load_stage $::env(FLOW_TEST_FROM)
set_propagated_clock [all_clocks]

# Paths that this mode alone has
# In shift these are the chain steps into the scan data pins and the paths
# from the pins. Paths into the functional data pins and the SRAMs are
# repaired in func, so they are cut for this session, and the buffers added
# here go on the scan data branches.
# In capture every domain takes the same capture pulse, so the paths from
# the SPI port's and the ingest port's registers into core-clocked
# registers and synchronisers, which cross between unrelated clocks in
# func, are timed on one clock: capture missed hold on 23 of them by up to
# 0.30 ns at the slow corner (fifth sign-off run). The session repairs
# every capture-mode hold path; the scan data pins are already cut by the
# mode's constraints, and the paths that func also times were repaired
# there to a margin of 0.2 ns. A buffer on a crossing costs func nothing
# but some of its 8 ns bound.
if {$test_mode eq "shift"} {
  set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
  set functional_data [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == D"]
  set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
  set_false_path -hold -to [concat $functional_data $sram_inputs]
}

set_placement_padding -global -left 1 -right 1
estimate_parasitics -placement
report_worst_slack -min
report_tns -min
report_checks -path_delay min -from [all_inputs] -group_path_count 20 -format end

# Shift hold lost up to 0.28 ns from this estimate to the routed chip
# (fourth sign-off run), hence the margin, in capture as well.
#
# With the scan chains in row order (flow/scan_stitch.tcl) the scan steps
# are short and no longer hold themselves: on the fourteenth run's placement
# the shift session at the fast corner found 3,666 endpoints under the
# margin, nearly all scan inputs, and stopped at a cap of 5% new buffers
# (RSZ-0060, 2,992 buffers). With 12% it put 3,666 buffers (+2.6%), and the
# global route after it read 53.92% utilization, hold buffers 6.81% of cell
# area and setup +0.51 ns on its estimate, against 54.14%, 3.4% and +0.41 ns
# with the old chain order (review case G27, runs/fourteenth_signoff.rst).
#
# In shift the steps need little: on release 1.4's placement the worst of
# the 3,770 endpoints under the margin stood 0.051 ns short of it at the
# fast corner, and the session gave each an sg13g2_dlygate4sd3_1 (16.33 um2,
# about 0.4 ns there), 61,560 um2 in all, which with ECO 3's logic took the
# core to 55.21% against 53% +/- 2 points (runs/release_1_4.rst). So shift
# repairs with buffers alone, as the global-route hold sessions of capture
# do (flow/grt_hold_fast.tcl); an sg13g2_buf_1 is 7.26 um2.
if {$test_mode eq "shift"} {
  set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
}
repair_timing -hold -hold_margin 0.2 -max_utilization 72 -max_buffer_percent 12
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_checks -path_delay min -from [all_inputs] -group_path_count 20 -format end
report_design_area
save_stage $::env(FLOW_TEST_TO)
