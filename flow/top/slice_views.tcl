source flow/common/kit.tcl
set_thread_count $::env(NUM_THREADS)
source $kit_dir/liberty_suppressions.tcl

set view_dir $::env(SLICE_VIEW_DIR)
set corner $::env(SLICE_VIEW_CORNER)
file mkdir $view_dir
proc model_fail {message} {
  puts "SLICE VIEW FAIL $message"
  exit 1
}
source flow/common/timing_model.tcl

# PLACED SLICE, ONE CORNER
# Each corner gets a session of its own. With several loaded, every view takes the slow clock-to-output.
read_db $::env(SLICE_ODB)
foreach lib [concat [kit_libs $corner] $kit_macro_libs] {
  read_liberty $lib
}

# The clock port's driving cell would be counted into every arc of the model. The derates are set,
# and noted for the model's setup and hold arcs, which write_timing_model would otherwise write
# without them: on the release run's top, the hold arc at cmd_op[1] at FF read 183.4 ps where the
# derated paths inside the slice give 196.9 ps, and flat timing found the hold miss that the top's
# timing on the view did not (run record Tenth pass).
set derate_calls {}
rename set_driving_cell kit_set_driving_cell
rename set_timing_derate kit_set_timing_derate
proc set_driving_cell {args} {}
proc set_timing_derate {args} {
  lappend ::derate_calls $args
  kit_set_timing_derate {*}$args
}
read_sdc $::env(SLICE_SDC)
rename set_driving_cell {}
rename kit_set_driving_cell set_driving_cell
rename set_timing_derate {}
rename kit_set_timing_derate set_timing_derate
model_read_derates $derate_calls

# A routed slice is extracted. A placed one gets placement estimates, and one from before placement
# still gives the outline and pins, with wire-free arcs.
source $kit_dir/setRC.tcl
set placed 1
set routed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
    break
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # A slice routed before global route escaped the tree builder's stray slashes gets them escaped here.
  source flow/common/names.tcl
  escape_stray_slashes
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  # Extraction alone leaves the timer without the wires: they count once the SPEF is read. On the
  # routed slice of the second full pass, setup read +92.8 ps at SS without this step and -35.0 ps
  # with it, as sign-off read.
  write_spef $view_dir/kcc_slice_$corner.spef
  read_spef_complete $view_dir/kcc_slice_$corner.spef
} elseif {$placed} {
  estimate_parasitics -placement
}

# Clock buffers only exist once the tree is built.
if {[llength [get_cells -quiet clkbuf_*]] > 0} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# MEAN REGISTER LATENCY
# The slice's port budgets count from its registers' mean clock arrival. The top's clock trunk
# brings its own registers to the slice's pin arrival plus this figure (ps, from the port).
set latency_file [open $view_dir/kcc_slice_$corner.latency w]
puts $latency_file [format %.1f [mean_clock_arrival core_clk]]
close $latency_file

# VIEWS
# The clock-to-output arcs come from the plain delays, and the top's derates apply to them as to any
# cell; the setup and hold arcs come from the derated delays (flow/common/timing_model.tcl).
set model $view_dir/kcc_slice_$corner.lib
model_write_plain kcc_slice_$corner kcc_slice $model
puts "slice view $corner: [model_write_derated kcc_slice_$corner kcc_slice $model] setup and hold arcs written from derated delays"
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/kcc_slice.lef
}
