proc stop {message} {
  puts "CLOCK REPORT FAIL: $message"
  exit 2
}

# INPUTS
foreach name {DATABASE SDC CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  stop "corner $corner is none of SS, TT and FF"
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [concat $::env(DATABASE) $::env(SDC) $spef] {
  if {![file exists $file]} {
    stop "no file at $file"
  }
}
# The macro views in use at the top. The kit's RAMs and register files have one view for every corner.
set view_dir [expr {[info exists ::env(SLICE_VIEW_DIR)] ? $::env(SLICE_VIEW_DIR) : "build/kcc_top/slice"}]

set_thread_count 3
source flow/common/kit.tcl
source $kit_dir/liberty_suppressions.tcl
source scripts/annotation.tcl

# DESIGN AND VIEWS
read_db $::env(DATABASE)
set block [ord::get_db_block]
set libs [kit_libs $corner]
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
  }
}
foreach name $macro_masters {
  set view $kit_lib_dir/$name.lib
  if {$name eq "kcc_slice"} {
    set view $view_dir/kcc_slice_$corner.lib
  }
  if {![file exists $view]} {
    stop "no Liberty for the macro $name at $view"
  }
  lappend libs $view
}
foreach lib $libs {
  read_liberty $lib
}

# PARASITICS
source $kit_dir/setRC.tcl
if {$spef ne ""} {
  # Sign-off writes its SPEF with | between levels, since the slice's flat names hold slashes.
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set parasitics "SPEF [file tail $spef]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# CONSTRAINTS
# The port budgets in the SDC count from the propagated tree once this is set.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set clocks {}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    lappend clocks $clock
  }
}
if {[llength $clocks] == 0} {
  stop "the SDC creates no clock"
}
set_propagated_clock $clocks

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

# ANNOTATION
# A SPEF net that the database does not hold leaves its driver with no wire: read on the flow's own
# 9_final.odb, sign-off's SPEF missed the slice's clock nets with a slash in their names (STA-1650),
# and the port registers read up to 72.2 ps from a mean 56 ps early where sign-off read 31.5 ps
# (run record Sixth full pass). Sign-off's SPEF goes with the database that sign-off exported.
if {$spef ne ""} {
  if {[catch {annotation_check} result]} {
    stop $result
  }
  lassign $result unannotated partial unloaded
  judge [expr {[llength $unannotated] + $partial == 0}] [string trim \
    "every loaded driver annotated, [llength $unannotated] unannotated and $partial partly\
    ($unloaded unloaded drivers left out) [lrange $unannotated 0 4]"]
}

# REGISTERS
# Macros are reported on their own, and clock gates are no sinks of the tree.
proc is_macro {inst} {
  return [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
}
set registers {}
foreach inst [all_registers -cells] {
  if {![is_macro $inst]} {
    lappend registers $inst
  }
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![is_macro [$pin instance]] && [llength [get_property $pin clocks]] == 0} {
    lappend unclocked [get_full_name $pin]
  }
}
judge [expr {[llength $unclocked] == 0}] \
  [string trim "[llength $unclocked] of [llength $registers] registers have no clock [lrange $unclocked 0 4]"]

# LEAF NETS
# A built tree drives every register from a leaf net of a few dozen sinks. Before the tree, the
# clock port or a clock gate drives thousands.
set leaf_max [expr {[info exists ::env(CLOCK_LEAF_FANOUT_MAX)] ? $::env(CLOCK_LEAF_FANOUT_MAX) : 64}]
set leaf_fanout [dict create]
foreach inst $registers {
  set iterm [[sta::sta_to_db_inst $inst] findITerm CLK]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict incr leaf_fanout [[$iterm getNet] getName]
  }
}
set widest_net ""
set widest 0
dict for {net count} $leaf_fanout {
  if {$count > $widest} {
    set widest $count
    set widest_net $net
  }
}

# ARRIVALS
# Each pin's arrival is taken midway between its early and late value, as the port budgets count
# it. A register on the falling edge takes the pin transition that the clock's fall launches,
# less the time of that edge. Both assume a tree that does not invert.
proc arrival {pin edge fall_time} {
  set times {}
  foreach side {min max} {
    set rise [get_property $pin arrival_${side}_rise]
    set fall [get_property $pin arrival_${side}_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] ||
        abs($rise) > 1e9 || abs($fall) > 1e9} {
      return ""
    }
    if {$edge eq "rise"} {
      lappend times [expr {min($rise, $fall)}]
    } else {
      lappend times [expr {max($rise, $fall) - $fall_time}]
    }
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc statistics {values} {
  set count [llength $values]
  if {$count == 0} {
    return {0 - - - -}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count $mean $low $high [expr {$high - $low}]]
}

proc row {label figures} {
  lassign $figures count mean low high spread
  if {$count == 0} {
    return [format "  %-24s %6d" $label 0]
  }
  return [format "  %-24s %6d %8.1f %8.1f %8.1f %8.1f" $label $count $mean $low $high $spread]
}

proc pin_row {name time mean} {
  return [format "    %-48s %8.1f %+9.1f" $name $time [expr {$time - $mean}]]
}

# PORT REGISTERS
# Registers whose data comes from an input, or whose output reaches an output, through logic
# alone. Arcs that case analysis disables are not followed, so the held test controls add none,
# and a reset that reaches only asynchronous pins makes no port register.
# The top's clock tree finds port registers the same way (trunk_port_registers in
# flow/top/clock_trunk.tcl); this report keeps its own copy, so that it shares no code with the flow
# that it checks.
set sources {}
foreach clock $clocks {
  foreach pin [get_property $clock sources] {
    lappend sources [get_full_name $pin]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $sources} {
    lappend inputs $port
  }
}
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}
foreach pin [all_registers -async_pins] {
  dict unset data_pins [get_full_name $pin]
}
set port_names [dict create]
if {[llength $inputs] > 0} {
  foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
    if {[dict exists $data_pins [get_full_name $pin]]} {
      dict set port_names [get_full_name [$pin instance]] 1
    }
  }
}
if {[llength [all_outputs]] > 0} {
  foreach inst [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells -trace_arcs enabled] {
    dict set port_names [get_full_name $inst] 1
  }
}

# CLOCK TABLE
puts [format "clock report: %s, corner %s, %s, SDC %s" [file tail $::env(DATABASE)] $corner $parasitics \
  [file tail $::env(SDC)]]
puts [format "leaf nets %d, the largest with %d register clock pins (%s), limit %d" [dict size $leaf_fanout] \
  $widest $widest_net $leaf_max]
judge [expr {$widest > 0 && $widest <= $leaf_max}] \
  "clock tree built: the largest leaf net drives $widest register clock pins, at most $leaf_max"

set tighter [expr {[info exists ::env(CLOCK_PORT_LIMIT_PS)] ? $::env(CLOCK_PORT_LIMIT_PS) : ""}]
foreach clock $clocks {
  set name [get_full_name $clock]
  set period [get_property $clock period]
  set fall_time [sta::time_sta_ui [lindex [$clock waveform] 1]]

  # The specification's limit for registers on port paths: 5% of the period or 30 ps from the
  # mean arrival, whichever is larger, in whole ps. A limit from the environment may only tighten it.
  set limit [expr {floor(max(0.05 * $period, 30.0))}]
  if {$tighter ne "" && $tighter < $limit} {
    set limit $tighter
  }

  set all {}
  set at_ports {}
  set port_pins {}
  set missing {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set inst [$pin instance]
      if {[is_macro $inst]} {
        continue
      }
      set time [arrival $pin $edge $fall_time]
      if {$time eq ""} {
        lappend missing [get_full_name $pin]
        continue
      }
      lappend all $time
      if {[dict exists $port_names [get_full_name $inst]]} {
        lappend at_ports $time
        lappend port_pins [list [get_full_name $pin] $time]
      }
    }
  }
  judge [expr {[llength $all] > 0}] "$name reaches [llength $all] registers"
  if {[llength $all] == 0} {
    continue
  }

  set everywhere [statistics $all]
  set mean [lindex $everywhere 1]
  set ports [statistics $at_ports]
  set deviation 0.0
  foreach time $at_ports {
    set deviation [expr {max($deviation, abs($time - $mean))}]
  }

  puts ""
  puts [format "%s, period %.1f ps, arrivals in ps" $name $period]
  puts [format "  %-24s %6s %8s %8s %8s %8s" "" count mean min max skew]
  puts [row "all registers" $everywhere]
  puts [row "port registers" $ports]
  puts [format "  port registers lie %.1f ps at most from the register mean, limit %.0f ps" $deviation $limit]
  puts [format "    %-48s %8s %9s" "farthest port registers" arrival "from mean"]
  set farthest [lsort -real -decreasing -index 2 [lmap entry $port_pins {
    list {*}$entry [expr {abs([lindex $entry 1] - $mean)}]
  }]]
  foreach entry [lrange $farthest 0 4] {
    puts [pin_row [lindex $entry 0] [lindex $entry 1] $mean]
  }

  # Macro clock pins, against the register mean.
  set macro_rows {}
  foreach inst [get_cells -hierarchical *] {
    if {![is_macro $inst]} {
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[lsearch -exact [lmap each [get_property $pin clocks] {get_full_name $each}] $name] < 0} {
        continue
      }
      set time [arrival $pin rise $fall_time]
      if {$time eq ""} {
        lappend missing [get_full_name $pin]
        lappend macro_rows [format "    %-48s no propagated arrival" [get_full_name $pin]]
        continue
      }
      lappend macro_rows [pin_row [get_full_name $pin] $time $mean]
    }
  }
  if {[llength $macro_rows] > 0} {
    puts [format "    %-48s %8s %9s" "macro clock pins" arrival "from mean"]
    puts [join $macro_rows \n]
  }

  judge [expr {[llength $missing] == 0}] [string trim \
    "$name has a propagated arrival at every register and macro clock pin, [llength $missing] without [lrange $missing 0 4]"]
  judge [expr {[llength $at_ports] > 0}] "$name has [llength $at_ports] registers on port paths"
  judge [expr {$deviation <= $limit}] \
    [format "%s port registers lie within %.1f ps of the mean %.1f ps, limit %.0f ps" $name $deviation $mean $limit]

  # Spread of every register's arrival, where the level's tree has an aim for it. The mean is the
  # insertion delay from the clock pin.
  if {[info exists ::env(SPREAD_LIMIT_PS)] && $::env(SPREAD_LIMIT_PS) ne "" && $name eq $::env(SPREAD_CLOCK)} {
    judge [expr {[lindex $everywhere 4] <= $::env(SPREAD_LIMIT_PS)}] \
      [format "%s register arrivals spread over %.1f ps (%.1f to %.1f), at most %s ps; insertion delay %.1f ps" \
        $name [lindex $everywhere 4] [lindex $everywhere 2] [lindex $everywhere 3] $::env(SPREAD_LIMIT_PS) $mean]
  }
}

puts ""
puts [join $verdicts \n]
if {$failures > 0} {
  puts "CLOCK REPORT FAIL"
  exit 1
}
puts "CLOCK REPORT PASS"
exit 0
