source flow/common/kit.tcl
set_thread_count $::env(NUM_THREADS)
source $kit_dir/liberty_suppressions.tcl

set out_dir $::env(OUT_DIR)
read_db $out_dir/4_scan.odb

# TIMING VIEWS AT SS
foreach lib [concat [kit_libs SS] [list $kit_lib_dir/fakeram_256x64.lib $::env(SLICE_VIEW_DIR)/kcc_slice_SS.lib]] {
  read_liberty $lib
}
read_sdc $::env(TOP_SDC)
# The flow leaves the shift enable, the test mode and the BIST select free, so that their nets are
# buffered and the scan paths get hold repair. Sign-off holds them by case analysis in each mode.
# Held, the test mode's net kept a slew of 846 ps at the reset bypass muxes through the clock-tree
# stage, and bist_active 564 ps at sign-off (run record Third full pass).
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis [get_pins -of_objects [get_nets bist_active] -filter "direction == output"]
source flow/top/rc.tcl
set_dont_use [lsearch -all -inline -not $kit_dont_use DFFASRHQN*]
estimate_parasitics -placement

# PORT BUFFERS
# buffer_ports skips inputs under case analysis, so the two test controls get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# REPAIR AND LEGALIZE
# Repeaters every 80 um at most. The top's nets cross up to 450 um, and the lower layers carry
# 20 to 46 ohm/um.
repair_design -max_wire_length 80
detailed_placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Port, repair and timing buffers get their supplies from the rules stored with the grid.
global_connect

# REPORTS AT SS
set report_dir $out_dir/reports
report_worst_slack -max -digits 1 > $report_dir/place_slack.txt
report_tns -digits 1 >> $report_dir/place_slack.txt
report_worst_slack -min -digits 1 >> $report_dir/place_slack.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout capacitance slew} \
  -digits 1 > $report_dir/place_paths.txt
report_design_area > $report_dir/place_area.txt
report_cell_usage -verbose -file $report_dir/place_cells.txt

# Vt share of the top's own logic cells, taps left out.
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set handle [open $report_dir/place_vt.txt w]
dict for {vt count} $counts {
  puts $handle [format "%-3s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $handle

write_db $out_dir/5_place.odb

# LAYOUT PICTURE
# The M8 and M9 mesh hides every cell, so the grid is dropped from this session once the database is written.
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
save_image -resolution 0.25 $report_dir/place.png
