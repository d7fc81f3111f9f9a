# SCAN CHAINS OF THE SLICE
# Four chains, each in one vertical strip of the globally placed flops: up the strip's west half
# and down its east half, so that each starts and ends at the south edge, where the scan pins are.
source flow/common/kit.tcl
source flow/common/scan.tcl
set out_dir $::env(OUT_DIR)
read_db $out_dir/4_gpl.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set flops {}
foreach inst [scan_flops_of $block] {
  lappend flops [list $inst {*}[scan_flop_xy $inst]]
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set chains {}
for {set c 0} {$c < 4} {incr c} {
  set strip {}
  foreach entry [lrange $flops [expr {$c * $count / 4}] [expr {($c + 1) * $count / 4 - 1}]] {
    lappend strip [lindex $entry 0]
  }
  # Bands of four rows.
  set order [scan_order_strip $strip [expr {4 * round($kit_row_height * $dbu)}]]
  set length [scan_connect_chain $order "scan_in\[$c\]" "scan_out\[$c\]"]
  lappend chains [list $c "scan_in\[$c\]" "scan_out\[$c\]" core_clk $order $length]
}
scan_check_ends $chains {*stage1*}
set report $out_dir/reports/scan_chains.txt
set handle [open $report w]
puts $handle "chains of kcc_slice, $count scan flops"
close $handle
scan_write_chains $chains $report $out_dir/scan_chains.txt
puts [exec cat $report]
write_db $out_dir/4_scan.odb
write_verilog $out_dir/4_scan.v
