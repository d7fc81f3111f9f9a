# Hand-off views of the routed top: timing model for one corner, and at the typical corner the
# abstract and the extracted parasitics. make handoff runs it once for each corner, each in a
# session of its own: with several corners loaded, the fast model takes the slow clock-to-output.
source flow/common/kit.tcl
set_thread_count $::env(NUM_THREADS)
source $kit_dir/liberty_suppressions.tcl
source scripts/annotation.tcl

set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
file mkdir $handoff_dir

# ROUTED TOP, ONE CORNER
# The slices come in as the views that the top was built and signed off on, for the same corner.
foreach lib [concat [kit_libs $corner] $::env(HANDOFF_MACRO_LIBS_$corner)] {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# The port driving cell would be counted into every arc of the model.
rename set_driving_cell kit_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename kit_set_driving_cell set_driving_cell

# PARASITICS
# The extraction rules have one corner, so each session extracts the same wires. The timer counts
# them once the SPEF is read back, and the model is written only if every loaded driver has them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set spef $handoff_dir/kcc_top_$corner.spef
write_spef $spef
read_spef $spef
lassign [annotation_check] unannotated partial unloaded
if {[llength $unannotated] > 0} {
  puts "HANDOFF FAIL [llength $unannotated] loaded drivers have no parasitics: [lrange $unannotated 0 9]"
  exit 1
}
puts "HANDOFF $corner annotation: every loaded driver annotated, $partial in part, $unloaded without a load"
if {$corner ne "TT"} {
  file delete $spef
} else {
  file rename -force $spef $handoff_dir/kcc_top.spef
}

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name kcc_top_$corner -cell_name kcc_top $handoff_dir/kcc_top_$corner.lib
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/kcc_top.lef
}
puts "HANDOFF $corner written"
