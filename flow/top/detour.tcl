# Connections that must go round a slice.
#
# The slices' abstract blocks M1 to M7 over each slice, and the top routes on M2 to M7, so a top net
# reaches across a slice only through the strips south and north of the slices. A connection whose
# two L-shaped routes both cross a slice must leave its bounding box, and repair_design buffers it
# along a straight line that the legalizer then breaks into pieces on either side of a slice: on the
# fifth pass's top, two scan hops from the north strip to the south strip were left so, and global
# route overflowed 183 gcells on one of them (run record Fifth full pass).
#
# detour_connections puts a buffer at each corner of a route through the channels and strips, so
# that every piece has a free L-shaped route; repair_design then buffers the pieces along their own
# lines. The corners are the centres of the free columns (west of the first slice, the channels, east
# of the last) on the centre lines of the two strips.

# Free regions from the core and the slices' outlines, in DBU.
proc detour_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kcc_slice"} {
      set box [$inst getBBox]
      lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $slices] == 0} {
    error "detour_regions: no kcc_slice instance"
  }
  set slices [lsort -integer -index 0 $slices]
  set y_low [lindex $slices 0 1]
  set y_high [lindex $slices 0 3]
  foreach slice $slices {
    if {[lindex $slice 1] != $y_low || [lindex $slice 3] != $y_high} {
      error "detour_regions: the slices do not share one row: $slices"
    }
  }
  set columns {}
  set x [$core xMin]
  foreach slice $slices {
    if {[lindex $slice 0] > $x} {
      lappend columns [list $x [lindex $slice 0]]
    }
    set x [lindex $slice 2]
  }
  if {[$core xMax] > $x} {
    lappend columns [list $x [$core xMax]]
  }
  set strips [list [expr {([$core yMin] + $y_low) / 2}] [expr {([$core yMax] + $y_high) / 2}]]
  return [dict create slices $slices columns $columns y_low $y_low y_high $y_high strips $strips]
}

# The region of a point: {strip 0} south, {strip 1} north, {column K}, or {slice} inside a slice.
proc detour_region {regions x y} {
  set tolerance 500
  if {$y < [dict get $regions y_low] + $tolerance} {
    return {strip 0}
  }
  if {$y > [dict get $regions y_high] - $tolerance} {
    return {strip 1}
  }
  set index 0
  foreach column [dict get $regions columns] {
    if {$x > [lindex $column 0] - $tolerance && $x < [lindex $column 1] + $tolerance} {
      return [list column $index]
    }
    incr index
  }
  return {slice}
}

# True where a segment along x or y crosses the inside of a slice (its outline less 0.5 um).
proc detour_segment_blocked {regions x0 y0 x1 y1} {
  set tolerance 500
  set low_x [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set low_y [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  foreach slice [dict get $regions slices] {
    lassign $slice sx0 sy0 sx1 sy1
    if {$high_x > $sx0 + $tolerance && $low_x < $sx1 - $tolerance &&
        $high_y > $sy0 + $tolerance && $low_y < $sy1 - $tolerance} {
      return 1
    }
  }
  return 0
}

# True where both L-shaped routes between two points cross a slice.
proc detour_blocked {regions x0 y0 x1 y1} {
  set across_first [expr {[detour_segment_blocked $regions $x0 $y0 $x1 $y0] ||
                          [detour_segment_blocked $regions $x1 $y0 $x1 $y1]}]
  set up_first [expr {[detour_segment_blocked $regions $x0 $y0 $x0 $y1] ||
                      [detour_segment_blocked $regions $x0 $y1 $x1 $y1]}]
  return [expr {$across_first && $up_first}]
}

proc detour_column_centre {regions index} {
  lassign [lindex [dict get $regions columns] $index] low high
  return [expr {($low + $high) / 2}]
}

# The corners of a route from a driver's region to a sink's region, driver side first.
proc detour_corners {regions from_region to_region x0 y0 x1 y1} {
  set strips [dict get $regions strips]
  lassign $from_region from_kind from_index
  lassign $to_region to_kind to_index
  if {$from_kind eq "strip" && $to_kind eq "strip"} {
    if {$from_index == $to_index} {
      return {}
    }
    # From one strip to the other through the column that makes the shortest route.
    set best {}
    set index 0
    foreach column [dict get $regions columns] {
      set centre [detour_column_centre $regions $index]
      set length [expr {abs($x0 - $centre) + abs($x1 - $centre)}]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $centre]
      }
      incr index
    }
    set centre [lindex $best 1]
    return [list [list $centre [lindex $strips $from_index]] [list $centre [lindex $strips $to_index]]]
  }
  if {$from_kind eq "strip"} {
    return [list [list [detour_column_centre $regions $to_index] [lindex $strips $from_index]]]
  }
  if {$to_kind eq "strip"} {
    return [list [list [detour_column_centre $regions $from_index] [lindex $strips $to_index]]]
  }
  # From one column to another through the strip nearer to both points.
  set south [lindex $strips 0]
  set north [lindex $strips 1]
  if {abs($y0 - $south) + abs($y1 - $south) <= abs($y0 - $north) + abs($y1 - $north)} {
    set strip $south
  } else {
    set strip $north
  }
  return [list [list [detour_column_centre $regions $from_index] $strip] \
            [list [detour_column_centre $regions $to_index] $strip]]
}

proc detour_iterm_xy {iterm} {
  set location [$iterm getAvgXY]
  if {[lindex $location 0]} {
    return [lrange $location 1 2]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc detour_bterm_xy {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Blocked connections of every signal net that no clock tree or freeze holds, as
# {net driver_xy driver_region sinks} where each sink is {sta_pin_name x y region}.
proc detour_find {regions} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set driver_xy [detour_iterm_xy $driver]
    } else {
      set driver_xy {}
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driver_xy [detour_bterm_xy $bterm]
        }
      }
      if {$driver_xy eq ""} {
        continue
      }
    }
    lassign $driver_xy x0 y0
    set from_region [detour_region $regions $x0 $y0]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [detour_iterm_xy $iterm] x1 y1
      if {[detour_blocked $regions $x0 $y0 $x1 $y1]} {
        lappend sinks [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x1 $y1 \
                         [detour_region $regions $x1 $y1]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        continue
      }
      lassign [detour_bterm_xy $bterm] x1 y1
      if {[detour_blocked $regions $x0 $y0 $x1 $y1]} {
        lappend sinks [list [$bterm getName] $x1 $y1 [detour_region $regions $x1 $y1]]
      }
    }
    if {[llength $sinks]} {
      lappend found [list [$net getName] [list $x0 $y0] $from_region $sinks]
    }
  }
  return $found
}

proc detour_load_net {pin_name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  if {$iterm ne "NULL"} {
    return [$iterm getNet]
  }
  return [[$block findBTerm $pin_name] getNet]
}

# Buffers the blocked connections at their corners; returns report lines. Sinks of one net whose
# routes share their corners share the buffers.
proc detour_connections {buffer prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set regions [detour_regions]
  set lines {}
  set count 0
  foreach job [detour_find $regions] {
    lassign $job net_name driver_xy from_region sinks
    lassign $driver_xy x0 y0
    set routes [dict create]
    foreach sink $sinks {
      lassign $sink pin_name x1 y1 to_region
      if {$from_region eq "slice" || $to_region eq "slice"} {
        error "detour_connections: $net_name has a pin inside a slice ($pin_name)"
      }
      dict lappend routes [detour_corners $regions $from_region $to_region $x0 $y0 $x1 $y1] $pin_name
    }
    dict for {corners pin_names} $routes {
      if {[llength $corners] == 0} {
        error "detour_connections: $net_name to $pin_names is blocked with no corner"
      }
      # The corner nearest the sinks first: each new buffer drives the one after it.
      set loads [lmap name $pin_names {sta::find_pin $name}]
      set sink_names $pin_names
      set names {}
      foreach corner [lreverse $corners] {
        lassign $corner x y
        set name ${prefix}_$count
        incr count
        insert_buffer -buffer_cell $buffer -net [sta::find_net $net_name] -load_pins $loads \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name $name -net_name ${name}_net
        # insert_buffer appends a number to the name it is given: the new buffer is the one that now
        # drives the first load.
        set inserted [[[[detour_load_net [lindex $pin_names 0]] getFirstOutput] getInst] getName]
        set loads [list [sta::find_pin $inserted/A]]
        set pin_names [list $inserted/A]
        lappend names $inserted
      }
      lappend lines [format "%s: %d sinks from %s to %s (%s), buffers %s" $net_name [llength $sink_names] \
        $from_region [lindex [lsearch -exact -inline -index 0 $sinks [lindex $sink_names 0]] 3] \
        [join [lmap corner $corners {format "%.1f,%.1f" [expr {double([lindex $corner 0]) / $dbu}] \
          [expr {double([lindex $corner 1]) / $dbu}]}] " "] [join [lreverse $names]]]
    }
  }
  lappend lines "$count detour buffers"
  return $lines
}

# Report lines for every connection still blocked; empty when none is.
proc detour_check {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines {}
  foreach job [detour_find [detour_regions]] {
    lassign $job net_name driver_xy from_region sinks
    foreach sink $sinks {
      lassign $sink pin_name x1 y1
      lappend lines [format "%s: %s at %.1f,%.1f to %s at %.1f,%.1f has no route round the slices" \
        $net_name $from_region [expr {double([lindex $driver_xy 0]) / $dbu}] \
        [expr {double([lindex $driver_xy 1]) / $dbu}] $pin_name [expr {double($x1) / $dbu}] \
        [expr {double($y1) / $dbu}]]
    }
  }
  return $lines
}
