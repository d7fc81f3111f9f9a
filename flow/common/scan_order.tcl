source flow/common/scan.tcl

# REORDER AFTER THE CLOCK TREE
# Each chain keeps its flops and ports, but is stitched again leaf by leaf: the flops of one clock
# leaf follow each other, and the leaves follow the order that order_proc gives their centres.
# Neighbours on one leaf see no skew, so only the links between leaves can need hold buffers.

proc scan_read_chains {list_file} {
  set chains {}
  set handle [open $list_file]
  while {[gets $handle line] >= 0} {
    if {[string match #* $line] || $line eq ""} {
      continue
    }
    if {[lindex $line 0] eq "chain"} {
      if {[info exists chain]} {
        lappend chains $chain
      }
      set chain [list {*}[lrange $line 1 4] {}]
    } else {
      lset chain 4 [concat [lindex $chain 4] [list $line]]
    }
  }
  close $handle
  if {[info exists chain]} {
    lappend chains $chain
  }
  return $chains
}

# Removes buffers whose output reaches nothing, as long as there are any.
proc scan_remove_dangling_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      # The tree's dummy loads have no output net, and stay.
      set net [[$inst findITerm Y] getNet]
      set input [[$inst findITerm A] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0
          || [$net getSigType] eq "CLOCK" || ($input ne "NULL" && [$input getSigType] eq "CLOCK")} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  return $removed
}

proc scan_restitch {list_file order_proc report new_list} {
  set block [ord::get_db_block]
  set chains {}
  foreach chain [scan_read_chains $list_file] {
    lassign $chain name in_port out_port clock names
    set leaves [dict create]
    foreach flop_name $names {
      set inst [$block findInst $flop_name]
      if {$inst eq "NULL"} {
        error "scan: $flop_name of chain $name is gone"
      }
      [$inst findITerm SI] disconnect
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set points {}
    dict for {leaf insts} $leaves {
      set sx 0
      set sy 0
      foreach inst $insts {
        lassign [scan_flop_xy $inst] x y
        incr sx $x
        incr sy $y
      }
      lappend points [list $leaf [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
    }
    set order {}
    foreach leaf [$order_proc $points] {
      set located {}
      foreach inst [dict get $leaves $leaf] {
        lappend located [list $inst {*}[scan_flop_xy $inst]]
      }
      foreach entry [lsort -integer -index 2 [lsort -integer -index 1 $located]] {
        lappend order [lindex $entry 0]
      }
    }
    set length [scan_connect_chain $order $in_port $out_port]
    lappend chains [list $name $in_port $out_port $clock $order $length]
  }
  set removed [scan_remove_dangling_buffers]
  set handle [open $report w]
  puts $handle "chains stitched again by clock leaf; $removed buffers of the old links removed"
  close $handle
  scan_write_chains $chains $report $new_list
  return $chains
}

# Orders points {key x y} up the west half and down the east half of their spread, in bands.
proc scan_order_points_strip {points} {
  set band [expr {4 * round(0.27 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {1 -1} {
    set bands [dict create]
    foreach point $part {
      dict lappend bands [expr {[lindex $point 2] / $band}] $point
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction < 0} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      set flip [expr {!$flip}]
      foreach point $row {
        lappend order [lindex $point 0]
      }
    }
  }
  return $order
}

# Orders points {key x y} along a Hilbert curve over the die.
proc scan_order_points_hilbert {points} {
  set die [[ord::get_db_block] getDieArea]
  set scale [expr {1024.0 / max([$die dx], [$die dy])}]
  set keyed {}
  foreach point $points {
    lassign $point key x y
    lappend keyed [list $key [scan_hilbert 10 [expr {int(($x - [$die xMin]) * $scale)}] \
      [expr {int(($y - [$die yMin]) * $scale)}]]]
  }
  set order {}
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend order [lindex $entry 0]
  }
  return $order
}
