proc stop {message} {
  puts "FLAT STA FAIL: $message"
  exit 2
}

# INPUTS
foreach name {TOP_NETLIST SLICE_NETLIST CORNER MODE OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {SS TT FF}} {
  stop "corner $corner is none of SS, TT and FF"
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/kcc_top.$mode.sdc"}]
foreach file [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $sdc] {
  if {![file exists $file]} {
    stop "no file at $file"
  }
}

# Parasitics are required. ALLOW_NO_SPEF=1 lets a run go ahead without them for development,
# and such a run ends INCOMPLETE, never PASS.
set allow_no_spef [expr {[info exists ::env(ALLOW_NO_SPEF)] && $::env(ALLOW_NO_SPEF) eq "1"}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set slice_spef [expr {[info exists ::env(SLICE_SPEF)] ? $::env(SLICE_SPEF) : ""}]
if {$top_spef eq "" && $slice_spef eq ""} {
  if {!$allow_no_spef} {
    stop "no parasitics given (TOP_SPEF, SLICE_SPEF)"
  }
  puts "no parasitics: this run is timed without wire loads, for development only"
} elseif {$top_spef eq "" || $slice_spef eq ""} {
  stop "parasitics are needed at both levels (TOP_SPEF '$top_spef', SLICE_SPEF '$slice_spef')"
} else {
  foreach file [list $top_spef $slice_spef] {
    if {![file exists $file]} {
      stop "no SPEF at $file"
    }
  }
}
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set tag ${mode}_$corner
set started [clock seconds]

sta::set_thread_count 3
source flow/common/kit.tcl
source scripts/annotation.tcl
suppress_msg 1212

# DESIGN
# Every Liberty of the corner and the views of both macros. The slice is read as its netlist, so
# its own timing view stays out of the session.
foreach lib [concat [kit_libs $corner] [list $kit_lib_dir/fakeram_256x64.lib $kit_lib_dir/fakeregfile_128x64.lib]] {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design kcc_top} message] || ![sta::network_is_linked]} {
  stop "kcc_top does not link: $message"
}

set verdicts {}
set failures 0
proc judge {ok message} {
  if {$ok} {
    lappend ::verdicts "PASS $message"
  } else {
    lappend ::verdicts "FAIL $message"
    incr ::failures
  }
}

# Each slice instance must hold the slice's cells, and every leaf must have a Liberty cell.
set slices [get_cells -filter "ref_name == kcc_slice"]
judge [expr {[llength $slices] > 0}] "[llength $slices] slice instances"
foreach slice $slices {
  set inside [llength [get_cells -quiet [get_full_name $slice]/*]]
  judge [expr {$inside > 0}] "[get_full_name $slice] holds $inside cells at its first level"
}
set boxes {}
set leaves 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaves
  if {[$cell liberty_cell] eq "NULL"} {
    lappend boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
judge [expr {[llength $boxes] == 0}] \
  [string trim "[llength $boxes] of $leaves leaf cells have no Liberty cell [lrange $boxes 0 4]"]

# A slice's SPEF read onto an empty box gives a warning for every net, so the run stops here.
if {$failures > 0} {
  puts [join $verdicts \n]
  puts "FLAT STA FAIL"
  exit 1
}

# PARASITICS
# The top's SPEF covers its own nets up to the slice pins, and each slice's SPEF is read again
# under every instance path. The slices' networks join those of the top's drivers, so the top
# must be read first.
proc read_parasitics {} {
  global top_spef slice_spef slices
  if {$top_spef eq ""} {
    return
  }
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
  }
}
read_parasitics

# CONSTRAINTS
# Port budgets count from the propagated arrival at the registers of every level.
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Once the SDC has asked for arrivals, the timer keeps each net's reduced model, and the output
# loads that it sets later count only once the parasitics are read again. Reading the top's SPEF
# alone would cut the slices' part off every net that crosses their edge.
read_parasitics
if {$top_spef ne ""} {
  if {[catch {annotation_check} result]} {
    stop $result
  }
  lassign $result unannotated partial unloaded annotation
  set handle [open $out_dir/flat_${tag}_unannotated.txt w]
  puts $handle $annotation
  close $handle
  judge [expr {[llength $unannotated] + $partial == 0}] [string trim \
    "every loaded driver annotated, [llength $unannotated] unannotated and $partial partly\
    ($unloaded unloaded drivers left out) [lrange $unannotated 0 4]"]
}

# TIMING
set report_base $out_dir/flat_$tag
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > ${report_base}_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > ${report_base}_hold.txt

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}
set setup [ps [sta::worst_slack_cmd max]]
set hold [ps [sta::worst_slack_cmd min]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]

puts ""
puts [format "flat timing of kcc_top with %d slice netlists, mode %s, corner %s, %s" [llength $slices] $mode $corner \
  [expr {$top_spef eq "" ? "no parasitics" : "SPEF [file tail $top_spef] and [file tail $slice_spef]"}]]
puts [format "%-8s %12s %14s" "" "worst ps" "TNS ps"]
puts [format "%-8s %12s %14s" setup $setup $setup_tns]
puts [format "%-8s %12s %14s" hold $hold $hold_tns]
puts ""
puts "worst setup endpoints"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
puts "worst hold endpoints"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
puts "paths in [file tail ${report_base}_setup.txt] and [file tail ${report_base}_hold.txt]"

judge [expr {abs($setup) < 1e6 && abs($hold) < 1e6}] "timed paths for setup and hold"
judge [expr {$setup >= 0}] "worst setup slack $setup ps, TNS $setup_tns ps"
judge [expr {$hold >= 0}] "worst hold slack $hold ps, TNS $hold_tns ps"
puts ""
puts "run time [expr {[clock seconds] - $started}] s"
puts [join $verdicts \n]

if {$top_spef eq ""} {
  puts "FLAT STA INCOMPLETE: timed without parasitics, $failures checks failed"
  exit 3
}
if {$failures > 0} {
  puts "FLAT STA FAIL"
  exit 1
}
puts "FLAT STA PASS"
exit 0
