# CLOCK GATES AT THEIR REGISTERS
# Synthesis gives one clock gate to each enable, however many registers it has, and placement
# leaves the gate near its enable logic. The tree builder then grows a branch of its own from each
# gate across the registers' spread, and its branches are balanced neither inside nor against each
# other: on the seventh pass's tree, registers behind one gate spread by up to 120 ps at SS.
#
# Before the tree is built, each gate's registers are cut in halves along their longer side until a
# group holds at most max_sinks registers across at most diameter um (width plus height). Every group
# gets a gate of its own at its centre, with the original's clock, enable and test enable, sized by
# its fanout. The tree then reaches every gate as a sink of one balanced tree, and each gate drives
# only the registers beside it.

source flow/common/clock_leaves.tcl

# Groups of {iterm x y} with at most count members and diameter database units, by halving.
proc clock_gate_groups {points count diameter} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] < 2 || ([llength $points] <= $count && $width + $height <= $diameter)} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_gate_groups [lrange $sorted 0 [expr {$half - 1}]] $count $diameter] \
    [clock_gate_groups [lrange $sorted $half end] $count $diameter]]
}

# Gate size by fanout, in the original's threshold flavour.
proc clock_gate_master {original fanout} {
  regexp {_ASAP7_75t_(\w+)$} [$original getName] -> flavour
  set size [expr {$fanout <= 8 ? "x2" : $fanout <= 16 ? "x3" : "x4"}]
  set master [[ord::get_db] findMaster ICG${size}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "no clock gate ICG${size} in flavour $flavour"
  }
  return $master
}

# Splits and places every clock gate; returns one line for each gate, and the totals last.
proc clock_gate_split {max_sinks diameter prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diameter_dbu [expr {round($diameter * $dbu)}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  set lines {}
  set added 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [concat [list $iterm] [clock_leaf_xy [$iterm getInst]]]
      }
    }
    if {![llength $sinks]} {
      continue
    }
    set original [$gate getMaster]
    set groups [clock_gate_groups $sinks $max_sinks $diameter_dbu]
    set sizes {}
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set target $gate
      } else {
        set name ${prefix}_$added
        set target [odb::dbInst_create $block $original $name]
        set group_net [odb::dbNet_create $block ${name}_clock]
        $group_net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          set pin_net [[$gate findITerm $pin] getNet]
          if {$pin_net ne "NULL"} {
            [$target findITerm $pin] connect $pin_net
          }
        }
        [$target findITerm GCLK] connect $group_net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $group_net
        }
        incr added
      }
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set master [clock_gate_master $original [llength $group]]
      $target swapMaster $master
      set x [expr {$sum_x / [llength $group] - [$master getWidth] / 2}]
      set y [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
      $target setLocation $x $y
      $target setPlacementStatus PLACED
      lappend sizes [llength $group]
      incr index
    }
    lappend lines [format "%s: %d registers, %d gates of %s" [$gate getName] [llength $sinks] \
      [llength $groups] [join $sizes " "]]
  }
  lappend lines "[llength $gates] clock gates, $added added"
  return $lines
}

# REGISTERS OFF THE BALANCED TREE
# The free registers, a few hundred, get a sparse tree of their own in which a register can hang on a
# level above the leaves or on a leaf at the end of a long wire: on a trial of the seventh pass's slice
# they came up to 57 ps before and after the median of every register. Each free register whose arrival
# lies more than tolerance ps from that median moves behind a buffer on the clock input of the nearest
# clock gate whose registers lie within half the tolerance, so that it sees that gate's arrival plus
# one cell, as the gated registers do. Registers that choose the same gate share one buffer at their
# centre. Needs propagated clocks and parasitics.
proc clock_rehang_outliers {port tolerance prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set candidates [clock_register_candidates]
  if {![dict exists $candidates $port]} {
    return [list "no free registers on $port"]
  }
  set all {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend all $arrival
    }
  }
  set all [lsort -real $all]
  set median [lindex $all [expr {[llength $all] / 2}]]

  # Clock gates whose registers sit near the median
  set heads [clock_branch_arrivals]
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || [lindex [clock_net_root $net] 0] ne $port} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $heads $name] && abs([clock_mean [dict get $heads $name]] - $median) <= $tolerance / 2.0} {
      lappend gates [concat [list $inst] [clock_leaf_xy $inst]]
    }
  }

  set groups [dict create]
  foreach register [dict get $candidates $port] {
    set arrival [clock_pin_arrival $register CLK]
    if {abs($arrival - $median) <= $tolerance} {
      continue
    }
    if {![llength $gates]} {
      error "clock: no clock gate of $port within [expr {$tolerance / 2.0}] ps of the median $median ps"
    }
    lassign [clock_leaf_xy $register] x y
    set best ""
    set best_distance 0
    foreach gate $gates {
      set distance [expr {abs([lindex $gate 1] - $x) + abs([lindex $gate 2] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [lindex $gate 0]
        set best_distance $distance
      }
    }
    dict lappend groups [$best getName] [list $register $arrival $x $y]
  }

  set lines [list [format "median register arrival on %s: %.1f ps" $port $median]]
  set count 0
  dict for {gate_name members} $groups {
    set gate [$block findInst $gate_name]
    set size [expr {[llength $members] <= 4 ? "x4" : "x8"}]
    set master [[ord::get_db] findMaster BUF${size}_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master ${prefix}_$count]
    set net [odb::dbNet_create $block ${prefix}_${count}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$gate findITerm CLK] getNet]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member register arrival x y
      set iterm [$register findITerm CLK]
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
      lappend lines [format "%s at %.1f ps, behind %s" [$register getName] $arrival ${prefix}_$count]
    }
    $buffer setLocation [expr {$sum_x / [llength $members] - [$master getWidth] / 2}] \
      [expr {$sum_y / [llength $members] - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend lines "${prefix}_$count: BUF$size on the clock input of $gate_name"
    incr count
  }
  lappend lines "[llength [concat {*}[dict values $groups]]] registers moved behind $count buffers"
  return $lines
}

# BRANCH HEADS TUNED TO A LATE TARGET
# The builder balances the clock gates' input pins, not the registers behind them, and a gate's own
# delay grows with its load, so gated branches of the tree of the eighth pass came 380 to 434 ps at
# SS, with most registers' spread lying between branches rather than inside them. A branch head is a
# register's clock gate, or for a free register its leaf driver. Each head whose registers' mean
# arrival lies more than tolerance ps before the target, a quantile of all register arrivals, gets a
# delay buffer ahead of its clock input, round by round. A step of one buffer is about twice the
# tolerance, so the heads end within the tolerance of the target. The latest branches are left as
# they are. Needs propagated clocks and parasitics.

# The clock gate above a tree net, or "".
proc clock_gate_above {net} {
  for {set depth 0} {$depth < 64 && $net ne "" && $net ne "NULL"} {incr depth} {
    set driver [clock_driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [clock_input_net $driver]
  }
  return ""
}

proc clock_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register arrivals by branch head name.
proc clock_branch_arrivals {} {
  set heads [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set head [clock_gate_above [$clock getNet]]
    if {$head eq ""} {
      set head [clock_driver_of [$clock getNet]]
    }
    if {$head ne ""} {
      dict lappend heads [$head getName] [clock_pin_arrival $inst CLK]
    }
  }
  return $heads
}

proc clock_tune_heads {quantile tolerance delay_cell prefix {target ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_cell]
  if {$target eq ""} {
    set all {}
    dict for {name arrivals} [clock_branch_arrivals] {
      lappend all {*}$arrivals
    }
    set all [lsort -real $all]
    set target [lindex $all [expr {int([llength $all] * $quantile)}]]
    set lines [list [format "target %.1f ps, the %.2f quantile of %d registers" $target $quantile [llength $all]]]
  } else {
    set lines [list [format "target %.1f ps, as given" $target]]
  }
  set count 0
  for {set round 0} {$round < 8} {incr round} {
    set done 0
    dict for {name arrivals} [clock_branch_arrivals] {
      if {[clock_mean $arrivals] >= $target - $tolerance} {
        continue
      }
      set head [$block findInst $name]
      set pin [expr {[string match ICG* [[$head getMaster] getName]] ? "CLK" : "A"}]
      set iterm [$head findITerm $pin]
      set input [$iterm getNet]
      set buffer [odb::dbInst_create $block $master ${prefix}_$count]
      set net [odb::dbNet_create $block ${prefix}_${count}_clock]
      $net setSigType CLOCK
      $iterm disconnect
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      lassign [clock_leaf_xy $head] x y
      $buffer setLocation [expr {$x - [$master getWidth]}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      incr count
      incr done
    }
    estimate_parasitics -placement
    lappend lines "round $round: $done heads delayed"
    if {!$done} {
      break
    }
  }
  lappend lines "$count delay buffers"
  return $lines
}
