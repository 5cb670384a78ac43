# Hand-off views of the final database: abstract LEF, SPEF and, for the
# corner that HANDOFF_CORNER names, a Liberty timing model. Each corner is
# written in a session of its own, since with several corners loaded every
# view takes the slow corner's clock-to-output.

set flow_corners [list $::env(HANDOFF_CORNER)]
source [file dirname [info script]]/setup.tcl
load_stage 6_final
set_propagated_clock [all_clocks]
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# The timer sees the extracted wires only once the SPEF is read back
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $handoff/lamphun_$::env(HANDOFF_CORNER).spef
write_spef $spef
read_spef $spef
if {$::env(HANDOFF_CORNER) eq "slow"} {
  write_abstract_lef $handoff/lamphun.lef
  file copy -force $spef $handoff/lamphun.spef
}
file delete $spef
write_timing_model $handoff/lamphun_$::env(HANDOFF_CORNER).lib
