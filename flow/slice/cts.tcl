source flow/common/corners.tcl
source flow/common/clock.tcl
source flow/common/clock_tune.tcl
source flow/common/clock_leaves.tcl
source flow/common/clock_gates.tcl
source flow/common/names.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set macro_lib $kit_lib_dir/fakeregfile_128x64.lib
open_corners $out_dir/5_place.odb $::env(SLICE_SDC) [dict create SS $macro_lib FF $macro_lib]
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $kit_dont_use
set_routing_layers -signal $::env(SLICE_SIGNAL_LAYERS) -clock $::env(SLICE_SIGNAL_LAYERS)

# CLOCK GATES
# Every gate is split among its registers before the tree is built (clock_gates.tcl).
set handle [open $reports/cts_gates.txt w]
puts $handle [join [clock_gate_split $::env(SLICE_GATE_SINKS) $::env(SLICE_GATE_DIAMETER) clkgate] \n]
close $handle
detailed_placement

# CLOCK TREE
# The tree is estimated on M5 (19 ohm/um) rather than the platform's 51 ohm/um average, which
# would oversize it. The register files come off the net first and go on the register tree after.
set_wire_rc -clock -layer M5
set detached [clock_detach_pins fakeregfile_128x64 {rclk wclk}]
# Leaf clusters are kept to 20 um across. The builder's own choice of 50 um left leaf wires of up to
# 30 fF on the clock gates' branches, and 199 clock pins over 60 ps of slew (run record Third full pass).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20 -repair_clock_nets
# Leaves whose driver stands over 40 um from a register get a buffer by each group of their registers,
# 20 um across at most. On the tree of the fourth pass, placement estimates put 294 clock pins over 60 ps
# of slew at SS, and none after the split (worst 53.7 ps).
set handle [open $reports/cts_leaves.txt w]
puts $handle [join [clock_split_leaves 40 20 BUFx8_ASAP7_75t_L clkleaf] \n]
close $handle
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set handle [open $reports/cts_heads.txt w]
set lines [clock_tune_heads $::env(SLICE_TUNE_QUANTILE) $::env(SLICE_TUNE_TOLERANCE) BUFx2_ASAP7_75t_L clktune]
puts $handle [join $lines \n]
regexp {^target ([0-9.]+) ps} [lindex $lines 0] -> clock_tune_target
close $handle
set handle [open $reports/cts_macros.txt w]
puts $handle [join [clock_attach_pins $detached] \n]
# On the tree alone the register files came 413 to 601 ps against a register median of 416 ps at
# SS (run record First full pass). Each gets a branch of its own, tuned to that median.
set_propagated_clock [all_clocks]
puts $handle [join [clock_tune_macros fakeregfile_128x64 {rclk wclk} BUFx2_ASAP7_75t_L 10] \n]
close $handle
estimate_parasitics -placement
set handle [open $reports/cts_outliers.txt w]
puts $handle [join [clock_rehang_outliers core_clk 20 clkfree] \n]
close $handle
# A moved register sees its gate's input plus a buffer, which can come before the gate's own
# registers where the gate drives a subtree, so the heads are tuned once more.
estimate_parasitics -placement
set handle [open $reports/cts_heads_again.txt w]
puts $handle [join [clock_tune_heads $::env(SLICE_TUNE_QUANTILE) $::env(SLICE_TUNE_TOLERANCE) BUFx2_ASAP7_75t_L clkretune $clock_tune_target] \n]
close $handle
puts "CTS [escape_stray_slashes] names with a stray slash escaped"

# SCAN ORDER BY CLOCK LEAF
source flow/common/scan_order.tcl
scan_restitch $out_dir/scan_chains.txt scan_order_points_strip $reports/scan_chains_cts.txt \
  $out_dir/scan_chains_cts.txt
detailed_placement

# PORT BUDGETS ON THE BUILT TREE
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing $reports cts_before_repair

# TIMING REPAIR
# Hold gets 8 ps of margin, since a slice loses 4 to 6 ps of hold in flat timing at the top.
# A repair that reaches its utilization cap stops there, and the stage goes on with what is left
# for the routed repair and the record.
repair_design -slew_margin 20 -cap_margin 20
catch {repair_timing -setup -max_utilization 69} message
puts $message
catch {repair_timing -hold -hold_margin 8 -max_utilization 71} message
puts $message
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $reports cts
report_clock_skew -digits 1 >> $reports/cts_slack.txt
report_design_area >> $reports/cts_slack.txt
write_db $out_dir/6_cts.odb
