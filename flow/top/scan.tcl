# SCAN CHAINS OF THE TOP
# Five chains of the top's own flops, each in one clock domain: three in core_clk, one in apb_clk
# and one in tck. Each domain's flops are ordered along a Hilbert curve over the die and cut into
# equal parts.
source flow/common/kit.tcl
source flow/common/scan.tcl
set out_dir $::env(OUT_DIR)
read_db $out_dir/4_gpl.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set order 10
set scale [expr {double(1 << $order) / max([$die dx], [$die dy])}]

set domains [dict create core_clk {} apb_clk {} tck {}]
foreach inst [scan_flops_of $block] {
  set clock [scan_clock_port $inst]
  if {![dict exists $domains $clock]} {
    error "scan: [$inst getName] is clocked from '$clock'"
  }
  lassign [scan_flop_xy $inst] x y
  set key [scan_hilbert $order [expr {int(($x - [$die xMin]) * $scale)}] [expr {int(($y - [$die yMin]) * $scale)}]]
  dict lappend domains $clock [list $inst $key]
}

set chains {}
set bit 16
foreach {clock parts} {core_clk 3 apb_clk 1 tck 1} {
  set sorted {}
  foreach entry [lsort -integer -index 1 [dict get $domains $clock]] {
    lappend sorted [lindex $entry 0]
  }
  set count [llength $sorted]
  for {set part 0} {$part < $parts} {incr part} {
    set flops [lrange $sorted [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    set length [scan_connect_chain $flops "scan_in\[$bit\]" "scan_out\[$bit\]"]
    lappend chains [list $bit "scan_in\[$bit\]" "scan_out\[$bit\]" $clock $flops $length]
    incr bit
  }
}

# A chain that ends on a synchronizer's first stage would let the scan output cross domains there.
scan_check_ends $chains {*stage1*}
set report $out_dir/reports/scan_chains.txt
set handle [open $report w]
puts $handle "chains of kcc_top (bits 0 to 15 run through the slices)"
close $handle
scan_write_chains $chains $report $out_dir/scan_chains.txt
puts [exec cat $report]
write_db $out_dir/4_scan.odb
write_verilog $out_dir/4_scan.v
