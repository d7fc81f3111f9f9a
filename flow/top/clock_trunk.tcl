# TOP CLOCK TRUNK
# The stock tree builder clusters the top's registers across the slices, which stand in its way:
# in the second full pass its tree went round them and clocked the top's registers from 195 to
# 1,110 ps at SS. Here the project lays its own trunk in the free strips instead:
#   - a root buffer at the clock port, in the south mouth of the middle channel;
#   - a branch of its own to each slice's clock pin along the south strip;
#   - a head buffer behind the root for the registers, and behind it a repeated wire to one tap
#     buffer for each region of registers: the west column's south and north halves, and the
#     south and north strips along each slice. The north strip's taps hang on a riser up the middle
#     channel, the west column's on wires along the south strip and up the gap east of the column
#     (a trial that fed the column's north half from the riser clocked it 75 ps later);
#   - the tree builder then builds each region's tree from its tap (and each clock gate's below it).
# After the trees, delay cells go ahead of the head and of the early taps, so that every region's
# mean register arrival meets the slices' registers: their pin arrival plus the slice's own mean
# register latency from its timing view session (the slices' port budgets count from that mean).

# Region of a point in um: W_S, W_N (west column), S0..S3 and N0..N3 (strips and channels by lane).
# Each region has a tap for its registers and one, named with _G, for its clock gates.
proc trunk_region {x y geometry} {
  dict with geometry {
    if {$x < $slice_x0 - $channel / 2} {
      return [expr {$y < $die_h / 2 ? "W_S" : "W_N"}]
    }
    set lane [expr {int(floor(($x - $slice_x0 + $channel / 2) / $pitch))}]
    set lane [expr {min(3, max(0, $lane))}]
    return [expr {$y < $die_h / 2 ? "S$lane" : "N$lane"}]
  }
}

proc trunk_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc trunk_place {inst x y} {
  $inst setLocation [trunk_dbu $x] [trunk_dbu $y]
  $inst setPlacementStatus PLACED
}

# Lays a repeated wire from the net from_net along the waypoints (um, from the net's driver
# first) to the input A of the instance at_end, with a repeater at most every spacing um, and
# returns the repeaters.
proc trunk_lay {name from_net waypoints at_end spacing master} {
  set block [ord::get_db_block]
  set length 0.0
  set legs {}
  for {set i 1} {$i < [llength $waypoints]} {incr i} {
    lassign [lindex $waypoints [expr {$i - 1}]] x0 y0
    lassign [lindex $waypoints $i] x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $x0 $y0 $x1 $y1 $leg]
    set length [expr {$length + $leg}]
  }
  set count [expr {max(0, int(ceil($length / $spacing)) - 1)}]
  set net $from_net
  set repeaters {}
  for {set i 1} {$i <= $count} {incr i} {
    set at [expr {$length * $i / ($count + 1)}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 leg_length
      if {$at <= $leg_length || $leg eq [lindex $legs end]} {
        set share [expr {$leg_length > 0 ? min(1.0, $at / $leg_length) : 0.0}]
        set x [expr {$x0 + $share * ($x1 - $x0)}]
        set y [expr {$y0 + $share * ($y1 - $y0)}]
        break
      }
      set at [expr {$at - $leg_length}]
    }
    set repeater [odb::dbInst_create $block $master "${name}_repeater$i"]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_wire$i"]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    trunk_place $repeater $x $y
    lappend repeaters $repeater
  }
  [$at_end findITerm A] connect $net
  return $repeaters
}

# Puts count delay cells ahead of the pin iterm, beside its instance, named from prefix, and returns
# them.
proc trunk_chain_ahead {iterm count master prefix} {
  set block [ord::get_db_block]
  set location [[$iterm getInst] getLocation]
  set net [$iterm getNet]
  $iterm disconnect
  set cells {}
  for {set i 0} {$i < $count} {incr i} {
    set serial [incr ::trunk_serial]
    set cell [odb::dbInst_create $block $master $prefix$serial]
    set out [odb::dbNet_create $block $prefix$serial]
    $out setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $out
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    lappend cells $cell
    set net $out
  }
  $iterm connect $net
  return $cells
}

# Puts count delay cells ahead of the buffer inst, beside it, and returns them.
set ::trunk_serial 0
proc trunk_delay {inst count master} {
  return [trunk_chain_ahead [$inst findITerm A] $count $master "[$inst getName]_delay"]
}

proc trunk_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Mean arrival of the registers below the tap, through clock gates, in ps.
proc trunk_region_arrival {tap} {
  set sum 0.0
  set count 0
  set nets [list [[$tap findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] || [string match BUF* $master] || [string match INV* $master]} {
        set out [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
        set next [[$inst findITerm $out] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        set sum [expr {$sum + [trunk_arrival [$inst getName]/[[$iterm getMTerm] getName]]}]
        incr count
      }
    }
  }
  return [list [expr {$count ? $sum / $count : 0.0}] $count]
}

# One delay cell's worth, from a trial cell ahead of the head, which goes again.
proc trunk_cell_delay {trunk delay_master} {
  set delay [[ord::get_db] findMaster $delay_master]
  set head [dict get $trunk head]
  set tap [lindex [dict values [dict get $trunk taps]] 0]
  estimate_parasitics -placement
  set before [lindex [trunk_region_arrival $tap] 0]
  set trial [lindex [trunk_delay $head 1 $delay] 0]
  estimate_parasitics -placement
  set per_cell [expr {[lindex [trunk_region_arrival $tap] 0] - $before}]
  set trial_net [[$head findITerm A] getNet]
  [$head findITerm A] disconnect
  [$head findITerm A] connect [[$trial findITerm A] getNet]
  odb::dbInst_destroy $trial
  odb::dbNet_destroy $trial_net
  if {$per_cell <= 1.0} {
    error "trunk: a delay cell added [format %.1f $per_cell] ps"
  }
  return $per_cell
}

# Builds the trunk on the placed top. slices is clock_detach_pins' list for the slices' clock
# pins. Returns a dict: root, head, taps (region to tap), slice_buffers, gated (clock-gate output nets).
proc trunk_build {port_name slices trunk_master spacing} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [$db findMaster $trunk_master]
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]

  # Geometry from the slices' outlines.
  set xs {}
  set width 0
  set y0 0
  set y1 0
  foreach entry $slices {
    set box [[lindex $entry 0] getBBox]
    lappend xs [ord::dbu_to_microns [$box xMin]]
    set width [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]
  }
  set xs [lsort -real $xs]
  set pitch [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set die [$block getDieArea]
  set geometry [dict create slice_x0 [lindex $xs 0] pitch $pitch channel [expr {$pitch - $width}] \
    die_h [ord::dbu_to_microns [$die yMax]] die_w [ord::dbu_to_microns [$die xMax]]]
  set south_y [expr {$y0 / 2}]
  set north_y [expr {($y1 + [dict get $geometry die_h]) / 2}]

  # Root at the port.
  set box [[lindex [$port getBPins] 0] getBBox]
  set px [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set root_net [odb::dbNet_create $block ${port_name}_trunk_root]
  $root_net setSigType CLOCK
  set root [odb::dbInst_create $block $master ${port_name}_trunk_root]
  set sinks {}
  foreach iterm [$port_net getITerms] {
    lappend sinks $iterm
  }
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net
  trunk_place $root $px 1.0
  # The middle channel's centre line, for the riser.
  set riser_x [expr {[dict get $geometry slice_x0] + 2 * $pitch - [dict get $geometry channel] / 2}]

  # Slice branches, one each, along the south strip.
  set slice_buffers {}
  foreach entry $slices {
    lassign $entry slice pin old_net
    set name [$slice getName]
    lassign [clock_pin_xy [$slice findITerm $pin]] sx sy
    set sx [ord::dbu_to_microns $sx]
    set sy [ord::dbu_to_microns $sy]
    set net [odb::dbNet_create $block ${port_name}_$name]
    $net setSigType CLOCK
    [$slice findITerm $pin] connect $net
    set buffer [odb::dbInst_create $block $master ${port_name}_${name}_buffer]
    [$buffer findITerm Y] connect $net
    trunk_place $buffer $sx [expr {$sy - 2.0}]
    trunk_lay ${port_name}_$name $root_net [list [list $px 1.0] [list $px $south_y] [list $sx $south_y] \
      [list $sx [expr {$sy - 2.0}]]] $buffer $spacing $master
    dict set slice_buffers $name $buffer
  }

  # Head of the register trunk.
  set head_net [odb::dbNet_create $block ${port_name}_trunk_head]
  $head_net setSigType CLOCK
  set head [odb::dbInst_create $block $master ${port_name}_trunk_head]
  [$head findITerm A] connect $root_net
  [$head findITerm Y] connect $head_net
  trunk_place $head $px 2.0

  # Regions and their sinks.
  set members [dict create]
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [clock_pin_xy $iterm] x y
    set region [trunk_region [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $geometry]
    # Clock gates get a tap of their own in each region, so that the registers behind them can
    # be brought to the same mean as the ungated ones: the tree builder builds each gate's tree on
    # its own and does not balance it against the registers beside the gate (in a trial on the
    # placed top with one tap a region, gated registers came 40 to 83 ps after the ungated ones).
    if {[string match ICG* [[$inst getMaster] getName]]} {
      append region _G
    }
    dict lappend members $region $iterm
  }

  # The riser to the north strip.
  set hub_net [odb::dbNet_create $block ${port_name}_trunk_north]
  $hub_net setSigType CLOCK
  set hub [odb::dbInst_create $block $master ${port_name}_trunk_north]
  [$hub findITerm Y] connect $hub_net
  trunk_place $hub $riser_x $north_y
  trunk_lay ${port_name}_riser $head_net [list [list $px 2.0] [list $px $south_y] [list $riser_x $south_y] \
    [list $riser_x $north_y]] $hub $spacing $master

  # One tap for each region, at the centroid of its sinks.
  set taps [dict create]
  dict for {region iterms} $members {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
      lassign [clock_pin_xy $iterm] x y
      set sx [expr {$sx + [ord::dbu_to_microns $x]}]
      set sy [expr {$sy + [ord::dbu_to_microns $y]}]
    }
    set tx [expr {$sx / [llength $iterms]}]
    set ty [expr {$sy / [llength $iterms]}]
    set tap_net [odb::dbNet_create $block ${port_name}_tap_$region]
    $tap_net setSigType CLOCK
    set tap [odb::dbInst_create $block $master ${port_name}_tap_$region]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $tap_net
    }
    [$tap findITerm Y] connect $tap_net
    trunk_place $tap $tx $ty
    set west_x [expr {[dict get $geometry slice_x0] - [dict get $geometry channel] / 2}]
    switch -glob $region {
      W_S* { set path [list [list $px 2.0] [list $px $south_y] [list $tx $south_y] [list $tx $ty]]
            set from $head_net }
      W_N* { set path [list [list $px 2.0] [list $px $south_y] [list $west_x $south_y] [list $west_x $ty] \
              [list $tx $ty]]
            set from $head_net }
      S*  { set path [list [list $px 2.0] [list $px $south_y] [list $tx $south_y] [list $tx $ty]]
            set from $head_net }
      N*  { set path [list [list $riser_x $north_y] [list $tx $north_y] [list $tx $ty]]
            set from $hub_net }
    }
    trunk_lay ${port_name}_tap_$region $from $path $tap $spacing $master
    dict set taps $region $tap
  }

  # Whatever stays on the port's net (nothing, once every sink has a region) moves to the root.
  foreach iterm [$port_net getITerms] {
    if {[$iterm getInst] ne $root} {
      error "trunk: [[$iterm getInst] getName] is left on $port_name"
    }
  }

  # Clock-gate outputs below the taps, for the tree builder's list.
  set gated {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set clk_net [[$inst findITerm CLK] getNet]
      if {$clk_net ne "NULL" && [string match ${port_name}_tap_* [$clk_net getName]]} {
        set out [[$inst findITerm GCLK] getNet]
        if {$out ne "NULL"} {
          lappend gated $out
        }
      }
    }
  }
  return [dict create root $root head $head hub $hub taps $taps slice_buffers $slice_buffers gated $gated \
    geometry $geometry]
}

# Pads the trunk: every region's mean register arrival to the target, and every slice's pin to
# target minus the slice's own latency. A head delay serves all regions at once. Returns report lines.
proc trunk_balance {trunk slice_latency delay_master per_cell step} {
  set db [ord::get_db]
  set delay [$db findMaster $delay_master]
  set lines {}
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict create]
    dict for {region tap} [dict get $trunk taps] {
      dict set arrivals $region [lindex [trunk_region_arrival $tap] 0]
    }
    set pins [dict create]
    dict for {name buffer} [dict get $trunk slice_buffers] {
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[[$iterm getInst] getName] eq $name} {
          dict set pins $name [trunk_arrival $name/[[$iterm getMTerm] getName]]
        }
      }
    }
    set latest_region [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest_region [tcl::mathfunc::min {*}[dict values $arrivals]]
    set latest_pin [tcl::mathfunc::max {*}[dict values $pins]]
    if {$round == 0} {
      set target [expr {max($latest_region, $latest_pin + $slice_latency)}]
      set ::trunk_target $target
    }
    lappend lines [format "round %d: regions %.1f to %.1f ps, slice pins %.1f to %.1f ps, target %.1f ps" $round \
      $earliest_region $latest_region [tcl::mathfunc::min {*}[dict values $pins]] $latest_pin $target]
    # The target is set once, on the first round.
    if {$round == 0} {
      # What every region still needs goes ahead of the head.
      set head [dict get $trunk head]
      set common [expr {int(floor(($target - $latest_region) / $per_cell))}]
      if {$common > 0} {
        trunk_delay $head $common $delay
        dict for {region value} $arrivals {
          dict set arrivals $region [expr {$value + $common * $per_cell}]
        }
        lappend lines "$common ahead of the head"
      }
    }
    set done 1
    dict for {region tap} [dict get $trunk taps] {
      set short [expr {$target - [dict get $arrivals $region]}]
      if {$short > $step} {
        set count [expr {max(1, int(round($short / $per_cell)))}]
        trunk_delay $tap $count $delay
        lappend lines [format "  %s: %.1f ps, %d ahead of its tap" $region [dict get $arrivals $region] $count]
        set done 0
      }
    }
    dict for {name buffer} [dict get $trunk slice_buffers] {
      set short [expr {$target - $slice_latency - [dict get $pins $name]}]
      if {$short > $step} {
        set count [expr {max(1, int(round($short / $per_cell)))}]
        trunk_delay $buffer $count $delay
        lappend lines [format "  %s: pin at %.1f ps, %d ahead of its buffer" $name [dict get $pins $name] $count]
        set done 0
      }
    }
    if {$done && $round > 0} {
      break
    }
  }
  estimate_parasitics -placement
  dict for {region tap} [dict get $trunk taps] {
    lassign [trunk_region_arrival $tap] mean count
    lappend lines [format "%s: %d registers, mean arrival %.1f ps" $region $count $mean]
  }
  dict for {name buffer} [dict get $trunk slice_buffers] {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[[$iterm getInst] getName] eq $name} {
        lappend lines [format "%s/%s at %.1f ps (registers at about %.1f ps with the slice's own %.1f ps)" \
          $name [[$iterm getMTerm] getName] [trunk_arrival $name/[[$iterm getMTerm] getName]] \
          [expr {[trunk_arrival $name/[[$iterm getMTerm] getName]] + $slice_latency}] $slice_latency]
      }
    }
  }
  return $lines
}

# The trunk's nets, from the port to the taps' inputs and the slices' pins, keep their buffers: a
# later repair_design with a wire limit of 80 um put a buffer into a 100 um trunk wire in a trial,
# after the balancing. Returns their count.
proc trunk_freeze {trunk port_name} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    # A tap's own output net is the root of its region's tree, which the tree's repair may buffer.
    if {[string match ${port_name}_* $name]
        && ![regexp "^${port_name}_tap_(W_\[SN\]|\[SN\]\[0-3\])(_G)?\$" $name]} {
      $net setDoNotTouch 1
      incr count
    }
  }
  return $count
}

# Registers below a clock pin: the instance itself for a register, and for a clock gate every register
# below its output, through buffers, inverters and further gates.
proc trunk_clock_sinks {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return [list $inst]
  }
  set sinks {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if {[string match ICG* $master] || [string match BUF* $master] || [string match INV* $master]} {
        lappend nets [[$sink findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      } elseif {[[$sink getMaster] isSequential] && ![[$sink getMaster] isBlock]} {
        lappend sinks $sink
      }
    }
  }
  return $sinks
}

# Port registers: registers whose data comes from an input, or whose output reaches an output,
# through logic alone, as sign-off's clocks check counts them. The clocks' own ports and the ports
# matching one of skip (glob patterns) are left out. Returns a dict keyed by instance name.
proc trunk_port_registers {skip} {
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend sources [get_full_name $pin]
    }
  }
  set kept {}
  foreach ports [list [all_inputs] [all_outputs]] {
    set list {}
    foreach port $ports {
      set name [get_full_name $port]
      if {$name in $sources} {
        continue
      }
      set skipped 0
      foreach pattern $skip {
        if {[string match $pattern $name]} {
          set skipped 1
        }
      }
      if {!$skipped} {
        lappend list $port
      }
    }
    lappend kept $list
  }
  lassign $kept inputs outputs
  set data_pins [dict create]
  foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
  }
  foreach pin [all_registers -async_pins] {
    dict unset data_pins [get_full_name $pin]
  }
  set names [dict create]
  if {[llength $inputs] > 0} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
      if {[dict exists $data_pins [get_full_name $pin]]} {
        dict set names [get_full_name [$pin instance]] 1
      }
    }
  }
  if {[llength $outputs] > 0} {
    foreach inst [get_fanin -to $outputs -startpoints_only -flat -only_cells -trace_arcs enabled] {
      dict set names [get_full_name $inst] 1
    }
  }
  return $names
}

# Late clocks for early registers: a setup miss whose capturing register's clock comes well
# before the trunk's target gets delay cells ahead of that register's clock pin alone, up to the
# target and no more than the miss needs. In the first tree on the routed slice's views,
# quiet$_SDFF_PN0_ was clocked 100 ps before its region's mean and missed setup by 120 ps on the
# cross-die path from the APB state.
# The delay of a clock gate reaches every register below it, past the target, so no register or
# gate whose clock reaches a port register (a name in port_registers) is delayed: the
# specification's port limit holds those near the register mean. The registers that are delayed,
# directly or through a gate, are left in ::trunk_late_sinks (a dict keyed by name), for the scan
# chains to keep off their ends (flow/top/scan_ends.tcl). Returns report lines.
proc trunk_useful_skew {target per_cell master limit port_registers} {
  set delay [[ord::get_db] findMaster $master]
  set lines {}
  set ::trunk_late_sinks [dict create]
  # The misses are read first: an edit of the netlist leaves the path ends behind.
  set misses [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0] {
    set pin [lindex [[$path_end path] pins] 0]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $misses [$inst getName]]} {
      dict set misses [$inst getName] [list $inst [get_property $path_end slack]]
    }
  }
  dict for {name entry} $misses {
    lassign $entry inst slack
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set arrival [trunk_arrival [$inst getName]/CLK]
    set room [expr {min($target - $arrival, -$slack + 10.0)}]
    set count [expr {int(floor($room / $per_cell))}]
    if {$count < 1} {
      continue
    }
    set sinks [trunk_clock_sinks $inst]
    set at_port {}
    foreach sink $sinks {
      if {[dict exists $port_registers [$sink getName]]} {
        lappend at_port [$sink getName]
      }
    }
    if {[llength $at_port]} {
      lappend lines [format "%s: clock at %.1f ps, setup %.1f ps, no delay cells: its clock reaches port registers %s" \
        $name $arrival $slack [join $at_port ", "]]
      continue
    }
    trunk_chain_ahead $clock_pin $count $delay clock_skew_delay
    foreach sink $sinks {
      dict set ::trunk_late_sinks [$sink getName] 1
    }
    lappend lines [format "%s: clock at %.1f ps, setup %.1f ps, %d delay cells, %d registers behind them" \
      $name $arrival $slack $count [llength $sinks]]
  }
  return $lines
}
