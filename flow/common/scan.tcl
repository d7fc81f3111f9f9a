# SCAN INSERTION ON THE DATABASE
# Full mux-D scan as the plan's Test section lays it out. scan_swap_flops runs on the floorplan and
# rebuilds each plain rising-edge flop as its scan twin (SDFHx1, same threshold flavour) on the same
# nets, with SE on the scan_en net and SI open. scan_stitch runs after global placement and chains
# the scan flops by location. Both keep every register's instance name, so the netlists of later
# stages still match the RTL's register names.

# The master of each plain flop and of its scan twin. Both have only QN, so every chain inverts
# from one flop to the next; the scan shift simulation accounts for that.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx1_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
    return SDFHx1_ASAP7_75t_$vt
  }
  return ""
}

proc scan_name_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Swaps every plain flop whose name matches none of off_chain (glob patterns). Returns the number
# swapped. Flops of other masters (asynchronous set or reset, falling edge) stay as they are.
proc scan_swap_flops {off_chain report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set se_net [$block findNet scan_en]
  if {$se_net eq "NULL"} {
    error "scan: no scan_en net"
  }
  set swapped 0
  set kept {}
  set others {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend others "[$inst getName] [$master getName]"
      }
      continue
    }
    set name [$inst getName]
    if {[scan_name_matches $name $off_chain]} {
      lappend kept $name
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block [$db findMaster $twin] $name]
    if {$status ne "NONE"} {
      $new setOrient $orient
      $new setLocation {*}$location
      $new setPlacementStatus $status
    }
    foreach {pin net} $nets {
      [$new findITerm $pin] connect $net
    }
    [$new findITerm SE] connect $se_net
    incr swapped
  }

  # Clock gates that synthesis inferred have their test enable tied low. It goes on scan_en, so
  # that every gated register shifts.
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net eq $se_net} {
      continue
    }
    $se disconnect
    $se connect $se_net
    incr gates
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set ties {}
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0 && [llength $ties] == 1 && [string match TIE* [[[lindex $ties 0] getMaster] getName]]} {
        odb::dbInst_destroy [lindex $ties 0]
        odb::dbNet_destroy $net
      }
    }
  }

  set handle [open $report w]
  puts $handle "scan flops           $swapped"
  puts $handle "clock gates whose test enable moved to scan_en: $gates"
  puts $handle "plain flops kept off the chains by name: [llength $kept]"
  foreach name [lsort -dictionary $kept] {
    puts $handle "  $name"
  }
  puts $handle "other sequential cells, off the chains: [llength $others]"
  foreach line [lsort -dictionary $others] {
    puts $handle "  $line"
  }
  close $handle
  return $swapped
}

# The clock port that reaches a flop's CLK pin through buffers, inverters and clock gates.
proc scan_clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      set iterm [$gate findITerm CLK]
    } else {
      set iterm ""
      foreach candidate [$gate getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
          set iterm $candidate
        }
      }
      if {$iterm eq ""} {
        return ""
      }
    }
  }
  return ""
}

proc scan_flop_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Position of (x, y) along a Hilbert curve over a 2^order grid, for stitching by location.
proc scan_hilbert {order x y} {
  set n [expr {1 << $order}]
  set d 0
  for {set s [expr {$n >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      set t $x
      set x $y
      set y $t
    }
  }
  return $d
}

# Orders flops up one half of a strip and down the other, in bands of band_dbu, alternating the
# direction inside each band, so that a chain starts and ends at the strip's south edge.
proc scan_order_strip {flops band_dbu} {
  set located {}
  foreach inst $flops {
    lassign [scan_flop_xy $inst] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set half [expr {[llength $located] / 2}]
  set up [lrange $located 0 [expr {$half - 1}]]
  set down [lrange $located $half end]
  set order {}
  foreach {part direction} [list $up increasing $down decreasing] {
    set bands [dict create]
    foreach entry $part {
      dict lappend bands [expr {[lindex $entry 2] / $band_dbu}] $entry
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "decreasing"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set band [lsort -integer -index 1 [dict get $bands $key]]
      if {$flip} {
        set band [lreverse $band]
      }
      set flip [expr {!$flip}]
      foreach entry $band {
        lappend order [lindex $entry 0]
      }
    }
  }
  return $order
}

# The net that a chain's first flop takes: the scan_in port's own net, or the output of the
# buffer that buffer_ports put behind it.
proc scan_input_net {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          return [$out getNet]
        }
      }
    }
  }
  return $net
}

# Makes the scan_out port carry net: through the buffer that buffer_ports put in front of the
# port, or through a new one in place of the tie cell that the RTL's constant left.
set scan_port_buffer BUFx4_ASAP7_75t_R
proc scan_drive_output {bterm net} {
  set block [ord::get_db_block]
  set old [$bterm getNet]
  set driver ""
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    foreach input [$buffer getITerms] {
      if {[$input isInputSignal]} {
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
      }
    }
  } else {
    # The chain's last flop also feeds logic, so the port gets a buffer of its own. The tie net can
    # serve several ports, so the port moves to a net of its own.
    set tie_net $old
    set port_name [$bterm getName]
    if {[$block findNet $port_name] ne "NULL"} {
      set port_name "[string map {\[ _ \] {}} $port_name]_port"
    }
    set port_net [odb::dbNet_create $block $port_name]
    $bterm disconnect
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] \
      "[string map {\[ _ \] {}} [$bterm getName]]_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set pin [lindex [$bterm getBPins] 0]
    set core [$block getCoreArea]
    set x [expr {min(max([[$pin getBBox] xCenter], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([[$pin getBBox] yCenter], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  # The tie cell and its net go once nothing else reads them.
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $tie_net
    }
  }
}

proc scan_qn_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

# Stitches one chain: scan_in port, the flops in order, scan_out port. Returns its wire length
# estimate in um (Manhattan, flop to flop).
proc scan_connect_chain {flops in_port out_port} {
  set block [ord::get_db_block]
  set net [scan_input_net [$block findBTerm $in_port]]
  set length 0
  set previous ""
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    if {$previous ne ""} {
      lassign [scan_flop_xy $previous] x0 y0
      lassign [scan_flop_xy $inst] x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set net [scan_qn_net $inst]
    set previous $inst
  }
  scan_drive_output [$block findBTerm $out_port] $net
  return [expr {$length / double([$block getDbUnitsPerMicron])}]
}

proc scan_flops_of {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Writes one line per chain to the report and every chain's flops, in shift order, to the list
# that the scan shift simulation reads: "chain NAME IN OUT CLOCK" then one flop per line.
proc scan_write_chains {chains report list_file} {
  set handle [open $report a]
  set listing [open $list_file w]
  puts $listing "# Scan chains in shift order, written by flow/common/scan.tcl. Each SI takes the previous flop's QN."
  foreach chain $chains {
    lassign $chain name in_port out_port clock flops length
    set first [[lindex $flops 0] getName]
    set last [[lindex $flops end] getName]
    puts $handle [format "%-8s %-12s %-13s %-8s %5d flops  %7.1f um  first %s  last %s" \
      $name $in_port $out_port $clock [llength $flops] $length $first $last]
    puts $listing "chain $name $in_port $out_port $clock"
    foreach inst $flops {
      puts $listing [$inst getName]
    }
  }
  close $listing
  close $handle
}

proc scan_check_ends {chains never_last} {
  foreach chain $chains {
    set last [[lindex [lindex $chain 4] end] getName]
    if {[scan_name_matches $last $never_last]} {
      error "scan: chain [lindex $chain 0] ends on $last"
    }
  }
}
