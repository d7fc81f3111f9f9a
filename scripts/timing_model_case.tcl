# CASES FOR THE DERATED TIMING MODELS
# Runs the steps of flow/common/timing_model.tcl on written inputs, with no design loaded, so that
# each of its stops is seen to fail on a bad input (make test-timing-model).
#   MODEL_DERATES  a Tcl file of set_timing_derate calls, read as an SDC's are by the callers
#   MODEL_PLAIN    a Liberty file that stands for write_timing_model's plain model
#   MODEL_DERATED  a Liberty file that stands for the model written from derated delays
#   MODEL_OUT      the model written from the two
# With no Liberty given, only the derates are read. The session prints TIMING MODEL PASS with what it
# read, or stops with TIMING MODEL FAIL.
source flow/common/kit.tcl
set_thread_count 1
# Library cells to name in derate calls.
read_liberty $kit_lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

proc model_fail {message} {
  puts "TIMING MODEL FAIL $message"
  exit 1
}
source flow/common/timing_model.tcl

set derate_calls {}
if {[info exists ::env(MODEL_DERATES)]} {
  rename set_timing_derate kit_set_timing_derate
  proc set_timing_derate {args} {
    lappend ::derate_calls $args
  }
  source $::env(MODEL_DERATES)
  rename set_timing_derate {}
  rename kit_set_timing_derate set_timing_derate
}
model_read_derates $derate_calls
foreach kind {cell net} {
  foreach side {early late} {
    puts "derate $kind $side: [model_derate_factor $kind $side BUFx2_ASAP7_75t_R]"
  }
}

if {[info exists ::env(MODEL_PLAIN)]} {
  # The timer's writers stand in for the models and the SDF: the first model written is the plain
  # one, the second the derated one.
  set ::model_sources [list $::env(MODEL_PLAIN) $::env(MODEL_DERATED)]
  rename write_timing_model {}
  proc write_timing_model {args} {
    file copy -force [lindex $::model_sources 0] [lindex $args end]
    set ::model_sources [lrange $::model_sources 1 end]
  }
  rename write_sdf {}
  proc write_sdf {args} {
    set handle [open [lindex $args end] w]
    puts $handle "(DELAYFILE)"
    close $handle
  }
  rename read_sdf {}
  proc read_sdf {args} {}
  model_write_plain case_lib case_cell $::env(MODEL_OUT)
  puts "TIMING MODEL PASS [model_write_derated case_lib case_cell $::env(MODEL_OUT)] check arcs from the derated model"
} else {
  puts "TIMING MODEL PASS [llength $derate_calls] derate calls read"
}
