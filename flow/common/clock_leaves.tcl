# CLOCK LEAVES THAT REACH TOO FAR
# The tree builder splits a clock gate's sinks by count, and places its last buffers on the points of
# an H-tree. Where a gate's registers lie spread over the slice, a leaf buffer can stand 100 um from the
# ten registers it drives. Sign-off then read up to 220 ps of slew at their clock pins, where the limit
# is 60 ps (run record Fourth full pass). On the routed slice of that pass, every leaf net with a clock
# pin over the limit had a register more than 50 um from its driver.
#
# Each leaf net whose driver stands more than reach um from one of its register clock pins gets a
# buffer near each group of its registers: the groups are cut in halves along their longer side until
# each spans at most diameter um (width plus height). Every register of such a net then sits one buffer
# further down, so the net's own registers stay balanced; the timing repair that follows the tree sees
# the change.

# Centre of an instance, in database units.
proc clock_leaf_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of {iterm x y} of at most diameter (database units, width plus height), by halving.
proc clock_leaf_groups {points diameter} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] < 2 || $width + $height <= $diameter} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $diameter] \
    [clock_leaf_groups [lrange $sorted $half end] $diameter]]
}

# Splits every leaf net that reaches too far; returns one line for each net, and the count last.
# With ports given, only the trees of those clock ports (clock_net_root, in clock.tcl) are touched.
proc clock_split_leaves {reach diameter buffer prefix {ports {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach_dbu [expr {round($reach * $dbu)}]
  set diameter_dbu [expr {round($diameter * $dbu)}]
  set jobs {}
  foreach net [$block getNets] {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"
          && ![string match ICG* [$master getName]]} {
        lappend sinks [concat [list $iterm] [clock_leaf_xy $inst]]
      }
    }
    if {$driver eq "" || [llength $sinks] == 0} {
      continue
    }
    set driver_master [[$driver getMaster] getName]
    if {![string match BUF* $driver_master] && ![string match ICG* $driver_master]} {
      continue
    }
    lassign [clock_leaf_xy $driver] driver_x driver_y
    set far 0
    foreach sink $sinks {
      set far [expr {max($far, abs([lindex $sink 1] - $driver_x) + abs([lindex $sink 2] - $driver_y))}]
    }
    if {$far > $reach_dbu && ($ports eq "" || [lindex [clock_net_root $net] 0] in $ports)} {
      lappend jobs [list [$net getName] $far $sinks]
    }
  }
  set lines {}
  set count 0
  foreach job $jobs {
    lassign $job net_name far sinks
    set groups [clock_leaf_groups $sinks $diameter_dbu]
    foreach group $groups {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        set iterm [lindex $sink 0]
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set x [expr {double($sum_x) / [llength $group] / $dbu}]
      set y [expr {double($sum_y) / [llength $group] / $dbu}]
      insert_buffer -buffer_cell $buffer -net [sta::find_net $net_name] -load_pins $pins \
        -location [list $x $y] -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
      incr count
    }
    lappend lines [format "%s: driver %.1f um from its farthest register, %d registers in %d groups" \
      $net_name [expr {double($far) / $dbu}] [llength $sinks] [llength $groups]]
  }
  lappend lines "$count leaf buffers on [llength $jobs] nets"
  return $lines
}
