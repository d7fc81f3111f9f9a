# ECO ON THE ROUTED DATABASE: HOLD BUFFERS WITH INCREMENTAL ROUTING
# The flavour swaps of the ECO stage (flow/common/eco.tcl) leave a few hold misses where no slower
# flavour is left on the path: hold -1.9 ps on two scan inputs of the top and -2.8 ps on 18 endpoints
# of the slice at sign-off (run record Fourth full pass). Here each endpoint that misses hold at FF gets a
# buffer in front of its pin, placed next to it, and the design is routed again from its guides.
#
# The session loads SS and FF with the ECO stage's extraction of the routed database, so that an
# endpoint takes a buffer only where its setup slack at SS leaves room for it. New nets have no
# parasitics until the next extraction, so the figures this stage prints are estimates; sign-off
# times the result.
#
# Steps: fillers out, incremental global route opened, buffers in, the buffers legalized with every
# other cell locked, incremental global route closed, every signal wire destroyed (the guides stay),
# fillers in, detailed route, supplies connected.
source flow/common/kit.tcl
set_thread_count $::env(NUM_THREADS)
source $kit_dir/liberty_suppressions.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set input $out_dir/$::env(ECO_ROUTE_INPUT)
set output $out_dir/$::env(ECO_ROUTE_OUTPUT)
# Hold is mended up to this slack at FF, in the flow's own timing (ps).
set target 4.0
# Setup slack at SS that an endpoint must keep after its buffer (ps).
set setup_room 10.0
set buffer BUFx2_ASAP7_75t_R

define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [kit_libs $corner] $::env(MACRO_LIBS_$corner)] {
    read_liberty -corner $corner $lib
  }
}
read_db $input
source flow/common/names.tcl
rename_nets_apart
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/8_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
foreach net [expr {[info exists ::env(FREE_CASE_NETS)] ? $::env(FREE_CASE_NETS) : ""}] {
  unset_case_analysis [get_pins -of_objects [get_nets $net] -filter "direction == output"]
}
set_propagated_clock [all_clocks]
if {[info exists ::env(RC_SCRIPT)]} {
  source $::env(RC_SCRIPT)
} else {
  source $kit_dir/setRC.tcl
}

proc eco_route_worst {kind} {
  return [sta::format_time [sta::worst_slack_cmd $kind] 1]
}

set handle [open $reports/eco_route.txt w]
puts $handle [format "before: hold %s ps (FF), setup %s ps (SS)" [eco_route_worst min] [eco_route_worst max]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# With no endpoint below the target, the database goes on as it is, and nothing is routed again.
if {[llength [find_timing_paths -path_delay min -corner FF -group_path_count 1 -slack_max $target]] == 0} {
  puts $handle "no endpoint below $target ps at FF: database unchanged"
  close $handle
  write_db $output
  exit
}
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
remove_fillers
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental

set inserted {}
set changed_nets {}
set skipped 0
for {set round 0} {$round < 3} {incr round} {
  # A later search frees the path ends of an earlier one, so names and slacks are taken first.
  set work {}
  foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $target] {
    lappend work [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set done 0
  foreach item $work {
    lassign $item pin_name slack
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || [$pin is_top_level_port]} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < $setup_room + 20.0} {
      puts $handle [format "round %d: %s kept, hold %.1f ps, setup %.1f ps leaves no room" \
        $round $pin_name $slack $setup]
      incr skipped
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lappend changed_nets [$net getName]
    # At the pin: a slice's corner lies up to 300 um from its scan inputs.
    set location [$iterm getAvgXY]
    if {[lindex $location 0]} {
      set x [expr {double([lindex $location 1]) / $dbu}]
      set y [expr {double([lindex $location 2]) / $dbu}]
    } else {
      set box [[$iterm getInst] getBBox]
      set x [expr {double([$box xMin]) / $dbu}]
      set y [expr {double([$box yMin]) / $dbu}]
    }
    set name eco_hold_[llength $inserted]
    insert_buffer -buffer_cell $buffer -load_pins [list $pin] -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    lappend inserted $name
    puts $handle [format "round %d: %s gets %s, hold %.1f ps, setup %.1f ps" $round $pin_name $name $slack $setup]
    incr done
  }
  puts $handle [format "round %d: %d buffers, hold %s ps" $round $done [eco_route_worst min]]
  if {$done == 0} {
    break
  }
}

if {[llength $inserted] == 0} {
  global_route -end_incremental
  filler_placement $fillers
  puts $handle "no buffer inserted: fillers back, nothing routed again"
  close $handle
  write_db $output
  exit
}

# Only the new buffers move: every other cell is locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  # insert_buffer appends a number to the name it is given.
  if {![string match eco_hold_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net_name [lsort -unique $changed_nets] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
# Every other signal net is then routed again from its guides too. On the top of the sixth pass,
# with only the changed nets' wires destroyed, detailed route stopped in its third iteration with
# DRT-1231 at the D pin of a register 27 um from the nearest new buffer, on a net that no buffer had
# touched (run record Sixth full pass).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $handle "[llength [lsort -unique $changed_nets]] nets changed; every signal net's wires destroyed, guides kept"
filler_placement $fillers
check_placement -verbose

puts $handle [format "after placement: %d buffers, %d endpoints kept for setup; hold %s ps, setup %s ps (estimates)" \
  [llength $inserted] $skipped [eco_route_worst min] [eco_route_worst max]]
close $handle

detailed_route -droute_end_iter 64 -output_drc $reports/eco_route_violations.rpt -drc_report_iter_step 1 -verbose 1
global_connect
write_db $output
