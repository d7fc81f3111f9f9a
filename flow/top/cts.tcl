source flow/common/corners.tcl
source flow/common/clock_tune.tcl
source flow/common/clock_leaves.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set view_dir $::env(SLICE_VIEW_DIR)
set ram_lib $kit_lib_dir/fakeram_256x64.lib
open_corners $out_dir/5_place.odb $::env(TOP_SDC) \
  [dict create SS [list $ram_lib $view_dir/kcc_slice_SS.lib] FF [list $ram_lib $view_dir/kcc_slice_FF.lib]]
source flow/top/rc.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis [get_pins -of_objects [get_nets bist_active] -filter "direction == output"]
set_dont_use [lsearch -all -inline -not $kit_dont_use DFFASRHQN*]
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_SIGNAL_LAYERS)
set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK TREES
# The RAMs' clock pins go on the register tree after it is built. The slices' clock pins and the
# registers' regions hang on the project's own trunk (clock_trunk.tcl), and the tree builder builds
# only the regions' trees below their taps and the clock gates' trees below those.
source flow/top/clock_trunk.tcl
# The trunk is routed on M6 across and on M7 up. Estimated on M5, the regions behind its longest runs
# were clocked up to 90 ps before their target on the routed top (run record Third full pass).
set_wire_rc -clock -h_resistance $rc_resistance(M6) -h_capacitance $rc_capacitance(M6) \
  -v_resistance $rc_resistance(M7) -v_capacitance $rc_capacitance(M7)
set rams [clock_detach_pins fakeram_256x64 clk]
set slices [clock_detach_pins kcc_slice core_clk]
set trunk [trunk_build core_clk $slices BUFx12_ASAP7_75t_L 100.0]
set tree_nets {}
dict for {region tap} [dict get $trunk taps] {
  lappend tree_nets [[[$tap findITerm Y] getNet] getName]
}
# Every clock gate's output gets a tree, in every domain.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net ne "NULL"} {
      lappend tree_nets [$gated_net getName]
    }
  }
}
# The other clocks (APB, TAP) stay in the west column and get the stock tree from their ports.
foreach clock {apb_clk tck} {
  lappend tree_nets [[[$block findBTerm $clock] getNet] getName]
}
# The tree builder clones a tap or a clock gate whose sinks lie far apart, and a clone's net is not
# in the list, so it gets no tree: 34 registers behind a cloned gate had 487 ps of clock slew at
# global route. Fixed drivers are not cloned, so every listed net's driver is held while the trees
# are built.
set held {}
foreach net_name $tree_nets {
  set driver [[$block findNet $net_name] getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] getPlacementStatus] eq "PLACED"} {
    [$driver getInst] setPlacementStatus FIRM
    lappend held [$driver getInst]
  }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
foreach inst $held {
  $inst setPlacementStatus PLACED
}
# The stock trees of the TAP and APB clocks get the slice's leaf split (flow/common/clock_leaves.tcl):
# on the routed top of the fourth pass, four tck clock pins were over 60 ps of slew (78.7 ps at
# u_tap.dr_shift[0]), on leaves whose driver stood up to 76 um from its registers. So do the trees
# behind the core clock's gates: on the routed top of the tenth pass, five clock pins of the register
# block's access address were at 63.1 ps at TT, on a gated leaf whose BUFx12 stood at the north end of
# the west column, 88 to 108 um from them; threshold swaps of that leaf reached 61.7 ps only. The
# core clock's taps and their own trees are left as the trunk balance and its tune expect them. The
# gates hang on those trees, and the balance below measures every register under a tap, those behind
# the new buffers included (trunk_region_arrival).
# clock_split_leaves picks nets by the clock port at their root (clock_net_root). For this call a net
# behind a core clock gate is given the root core_clk/gated, so that the taps' own trees stay out;
# the shared procedures are left as the slice's tree was built with them.
rename clock_net_root clock_net_root_plain
proc clock_net_root {net} {
  lassign [clock_net_root_plain $net] root gated
  if {$root eq "core_clk" && $gated} {
    set root core_clk/gated
  }
  return [list $root $gated]
}
set handle [open $reports/cts_leaves.txt w]
puts $handle [join [clock_split_leaves 40 20 BUFx8_ASAP7_75t_L clkleaf {apb_clk tck core_clk/gated}] \n]
close $handle
rename clock_net_root {}
rename clock_net_root_plain clock_net_root
set_propagated_clock [all_clocks]
set handle [open $reports/cts_macros.txt w]
set slice_latency [string trim [read [set latency_file [open $view_dir/kcc_slice_SS.latency]]]]
close $latency_file
set per_cell [trunk_cell_delay $trunk BUFx4_ASAP7_75t_L]
puts $handle [format "one BUFx4_ASAP7_75t_L adds %.1f ps" $per_cell]
puts $handle [join [trunk_balance $trunk $slice_latency BUFx4_ASAP7_75t_L $per_cell 10.0] \n]
puts $handle [join [clock_attach_pins $rams] \n]
puts $handle [join [clock_tune_macros fakeram_256x64 clk BUFx2_ASAP7_75t_L 15] \n]
close $handle

# SCAN ORDER BY CLOCK LEAF
source flow/common/scan_order.tcl
set scan_chains [scan_restitch $out_dir/scan_chains.txt scan_order_points_hilbert $reports/scan_chains_cts.txt \
  $out_dir/scan_chains_cts.txt]
global_connect
detailed_placement
# The tuned RAM branches were laid and torn down under estimated parasitics; without a fresh
# estimate, repair_clock_nets stops with EST-0104.
estimate_parasitics -placement
# The trunk's wires are up to 100 um long between repeaters, and legalization stretches some a
# little: the limit here leaves them whole. The trunk's nets are then kept from later repairs.
repair_clock_nets -max_wire_length 130
detailed_placement
set trunk_kept [trunk_freeze $trunk core_clk]

# PORT BUDGETS ON THE BUILT TREE
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis [get_pins -of_objects [get_nets bist_active] -filter "direction == output"]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing $reports cts_before_repair

# TIMING REPAIR
# Connections that can reach their sinks only round a slice get buffers at the corners of that route
# first, so that repair_design buffers each piece along its own line (flow/top/detour.tcl).
source flow/top/detour.tcl
set handle [open $reports/cts_detours.txt w]
puts $handle [join [detour_connections BUFx4f_ASAP7_75t_L detour] \n]
close $handle
repair_design -max_wire_length 80 -slew_margin 20 -cap_margin 20
# Useful skew for the setup misses left once slews are repaired. The port registers are found with
# the scan and test control ports left out: the scan chains' ends are moved off the delayed
# registers instead (flow/top/scan_ends.tcl), and sign-off's modes hold scan_en and test_mode.
estimate_parasitics -placement
set port_registers [trunk_port_registers {scan_en test_mode scan_in* scan_out*}]
set handle [open $reports/cts_macros.txt a]
puts $handle "[dict size $port_registers] port registers on functional ports"
puts $handle [join [trunk_useful_skew $::trunk_target $per_cell BUFx4_ASAP7_75t_L 1000 $port_registers] \n]
close $handle
source flow/top/scan_ends.tcl
set scan_chains [scan_ends_move $scan_chains $::trunk_late_sinks $reports/scan_chains_cts.txt \
  $out_dir/scan_chains_cts.txt]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 8
detailed_placement
# The repairs may leave a connection blocked again: it gets its corners once more, and the stage stops
# if one is still left.
set handle [open $reports/cts_detours.txt a]
set blocked [detour_check]
puts $handle "after repair: [llength $blocked] blocked connections\n[join $blocked \n]"
if {[llength $blocked]} {
  puts $handle [join [detour_connections BUFx4f_ASAP7_75t_L detour_late] \n]
  detailed_placement
  set blocked [detour_check]
  puts $handle "after the second detour: [llength $blocked] blocked connections\n[join $blocked \n]"
}
close $handle
if {[llength $blocked]} {
  error "cts.tcl: [llength $blocked] connections have no route round the slices ($reports/cts_detours.txt)"
}
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing $reports cts
report_clock_skew -digits 1 >> $reports/cts_slack.txt
puts [set handle [open $reports/cts_macros.txt a]] "trunk nets kept from repair: $trunk_kept"
close $handle
write_db $out_dir/6_cts.odb
