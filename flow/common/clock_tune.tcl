source flow/common/clock.tcl

# TUNED MACRO BRANCHES
# After the tree, each macro's clock pins get a buffer of their own beside the macro, fed from
# the tree net of an ungated register whose arrival lies below the registers' median, and
# delayed with small buffers until the macro's arrival is within step of that median.
proc clock_register_arrivals {port} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
        && [$inst findITerm CLK] ne "NULL"
        && [lindex [clock_net_root [[$inst findITerm CLK] getNet]] 0] eq $port} {
      lappend arrivals [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] \
        arrival_max_rise]
    }
  }
  return [lsort -real $arrivals]
}

proc clock_pin_arrival {inst pin} {
  return [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"] arrival_max_rise]
}

proc clock_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Works on macros that clock_attach_pins has put on twins: the twin goes, and a buffer beside the
# macro takes the net two levels up the tree instead, behind as many delay cells as it needs.
proc clock_tune_macros {masters pins delay_cell step} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffer [$db findMaster BUFx8_ASAP7_75t_L]
  set delay [$db findMaster $delay_cell]
  estimate_parasitics -placement
  set targets [dict create]
  set lines {}
  foreach inst [$block getInsts] {
    if {![string match $masters [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set first [$inst findITerm [lindex $pins 0]]
    set net [$first getNet]
    set port [lindex [clock_net_root $net] 0]
    if {![dict exists $targets $port]} {
      set arrivals [clock_register_arrivals $port]
      dict set targets $port [lindex $arrivals [expr {[llength $arrivals] / 2}]]
      lappend lines [format "median arrival at the registers of %s: %.1f ps" $port [dict get $targets $port]]
    }
    set target [dict get $targets $port]
    lassign [clock_pin_xy $first] x y
    set twin [clock_driver_of $net]
    set leaf_input [clock_input_net $twin]
    set source [clock_input_net [clock_driver_of $leaf_input]]
    odb::dbInst_destroy $twin
    set driver [odb::dbInst_create $block $buffer "${name}_clock_driver"]
    [$driver findITerm A] connect $source
    [$driver findITerm Y] connect $net
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    estimate_parasitics -placement
    set arrival [clock_pin_arrival $inst [lindex $pins 0]]
    # Too late: climb the tree. Too early: add delay cells.
    while {$arrival > $target + $step} {
      set upper [clock_driver_of $source]
      if {$upper eq "" || [clock_input_net $upper] eq ""} {
        break
      }
      set source [clock_input_net $upper]
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $source
      estimate_parasitics -placement
      set arrival [clock_pin_arrival $inst [lindex $pins 0]]
    }
    set count 0
    while {$arrival < $target - $step && $count < 12} {
      set input [[$driver findITerm A] getNet]
      set stage [odb::dbInst_create $block $delay "${name}_clock_delay$count"]
      set stage_net [odb::dbNet_create $block "${name}_clock_delay$count"]
      $stage_net setSigType CLOCK
      [$stage findITerm A] connect $input
      [$stage findITerm Y] connect $stage_net
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $stage_net
      $stage setLocation $x $y
      $stage setPlacementStatus PLACED
      incr count
      estimate_parasitics -placement
      set arrival [clock_pin_arrival $inst [lindex $pins 0]]
    }
    lappend lines [format "%s at %.1f ps, fed from %s behind %d delay cells" $name $arrival [$source getName] $count]
  }
  return $lines
}
