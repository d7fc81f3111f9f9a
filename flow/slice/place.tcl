source flow/common/open.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
open_stage $out_dir/4_scan.odb $::env(SLICE_SDC)
# The flow leaves the test controls free, so that repair sees the scan paths too: the scan enable
# net is buffered like any other, and shift paths get hold repair after the clock tree. Sign-off
# holds them by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $kit_dont_use
set_routing_layers -signal $::env(SLICE_SIGNAL_LAYERS)

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# LEGALIZATION
detailed_placement

# SETUP REPAIR
# Sizing, buffering and threshold swaps on the worst paths, capped at the utilization that the
# floorplan check allows. Hold is neither repaired nor given a margin here, since its slack means
# little with ideal clocks. It is repaired after the clock tree with a 6 ps margin, because a
# slice loses 4 to 6 ps of hold in flat timing at the top.
estimate_parasitics -placement
repair_timing -setup -max_utilization 66
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AT SS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_slack.txt
report_tns -digits 1 >> $reports/place_slack.txt
report_worst_slack -min -digits 1 >> $reports/place_slack.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -format end \
  -digits 1 > $reports/place_endpoints.txt

# Threshold-voltage mix after repair. SLVT may be at most 35% of the standard cells.
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set handle [open $reports/place_vt.txt w]
dict for {vt count} $counts {
  puts $handle [format "%-5s %6d %5.1f%%" ${vt}VT $count [expr {100.0 * $count / $cells}]]
}
close $handle

write_db $out_dir/5_place.odb

# PICTURE
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/place.png
