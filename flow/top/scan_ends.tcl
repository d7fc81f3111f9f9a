# CHAIN ENDS ON PLAIN CLOCKS
# A chain's first flop takes scan_in and its last drives scan_out, so both are port registers, and
# the specification's port limit holds their clocks near the register mean. The clock tree's
# useful-skew step (trunk_useful_skew in flow/top/clock_trunk.tcl) delays some registers' clocks,
# and those behind a delayed clock gate by the gate's delay as well: on the eleventh pass's top,
# u_health.slot_group[0], first on chain 16, was clocked 142 ps after the port registers' mean at SS.
# A chain that starts on such a register takes its first flop of plain clock to the front, and one
# that ends on such a register takes its last flop of plain clock to the end. Only the links move:
# each SI pin takes another of the chain's link nets, and the buffers on those nets stay.

# The net that feeds the scan_out port's buffer, and that buffer's input pin.
proc scan_ends_port_input {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan_ends: [$bterm getName] is driven by [$buffer getName], not by a buffer"
      }
      set input [$buffer findITerm A]
      return [list [$input getNet] $input]
    }
  }
  error "scan_ends: [$bterm getName] has no driver"
}

# The chain's order as a list of positions in flops: the first flop not in late at the front when
# the first is late, and the last flop not in late at the end when the last is late.
proc scan_ends_order {flops late} {
  set order {}
  set plain {}
  for {set i 0} {$i < [llength $flops]} {incr i} {
    lappend order $i
    if {![dict exists $late [[lindex $flops $i] getName]]} {
      lappend plain $i
    }
  }
  if {[llength $plain] < 2} {
    return {}
  }
  if {[lindex $order 0] ni $plain} {
    set first [lindex $plain 0]
    set order [concat [list $first] [lsearch -all -inline -not -exact $order $first]]
  }
  if {[lindex $order end] ni $plain} {
    set last [lindex $plain end]
    set order [concat [lsearch -all -inline -not -exact $order $last] [list $last]]
  }
  return $order
}

# chains as scan_restitch returns them, late a dict keyed by the names of the delayed registers.
# Rewrites the chain list (new_list) and appends the new chains to the report; returns the chains.
proc scan_ends_move {chains late report new_list} {
  set block [ord::get_db_block]
  set moved {}
  set result {}
  foreach chain $chains {
    lassign $chain name in_port out_port clock flops length
    set order [scan_ends_order $flops $late]
    if {$order eq {}} {
      error "scan_ends: chain $name has fewer than two flops on a plain clock"
    }
    set count [llength $flops]
    if {$order ne [lsearch -all [lrepeat $count x] x]} {
      # The net out of each flop along the chain: the next flop's SI net, and for the last the net
      # into the scan_out port's buffer.
      set in_nets {}
      foreach inst $flops {
        lappend in_nets [[$inst findITerm SI] getNet]
      }
      lassign [scan_ends_port_input [$block findBTerm $out_port]] last_net port_input
      set out_nets [concat [lrange $in_nets 1 end] [list $last_net]]
      set new_flops {}
      set net [lindex $in_nets 0]
      foreach position $order {
        set inst [lindex $flops $position]
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect $net
        lappend new_flops $inst
        set net [lindex $out_nets $position]
      }
      $port_input disconnect
      $port_input connect $net
      set length 0
      for {set i 1} {$i < $count} {incr i} {
        lassign [scan_flop_xy [lindex $new_flops [expr {$i - 1}]]] x0 y0
        lassign [scan_flop_xy [lindex $new_flops $i]] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set length [expr {$length / double([$block getDbUnitsPerMicron])}]
      lappend moved [format "chain %s: first %s, last %s (were %s, %s)" $name \
        [[lindex $new_flops 0] getName] [[lindex $new_flops end] getName] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
      set flops $new_flops
    }
    lappend result [list $name $in_port $out_port $clock $flops $length]
  }
  set handle [open $report a]
  puts $handle "\nchain ends moved off registers that the useful-skew step delayed ([dict size $late] registers): [llength $moved] chains"
  foreach line $moved {
    puts $handle "  $line"
  }
  close $handle
  scan_write_chains $result $report $new_list
  return $result
}
