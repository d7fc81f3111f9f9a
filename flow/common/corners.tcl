source flow/common/kit.tcl
set_thread_count $::env(NUM_THREADS)
source $kit_dir/liberty_suppressions.tcl

# Setup is repaired at SS and hold at FF in one session. Macros with one view take it at both.
proc open_corners {database sdc macro_libs} {
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [kit_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach lib [dict get $macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $database
  read_sdc $sdc
  source $::kit_dir/setRC.tcl
}

proc report_stage_timing {reports stage} {
  report_worst_slack -max -digits 1 > $reports/${stage}_slack.txt
  report_tns -digits 1 >> $reports/${stage}_slack.txt
  report_worst_slack -min -digits 1 >> $reports/${stage}_slack.txt
  report_tns -min -digits 1 >> $reports/${stage}_slack.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/${stage}_slack.txt
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $reports/${stage}_paths.txt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 >> $reports/${stage}_paths.txt
}
