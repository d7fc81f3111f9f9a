# CLOCK PINS OF MACROS
# The tree builder puts macros on a tree of their own, which clocks them well before the
# registers that face them. Their clock pins are taken off the clock net before the tree is built
# and put back on the register tree after it, beside the nearest register that no clock gate
# drives.

# Disconnects every pin in pins of every instance whose master matches masters, and returns
# {instance pin net} for each.
proc clock_detach_pins {masters pins} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $masters [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend detached [list $inst $pin [$iterm getNet]]
      $iterm disconnect
    }
  }
  return $detached
}

# The clock port behind a net, through buffers, inverters and clock gates, and whether a gate
# lies on the way: {port gated}.
proc clock_net_root {net} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" $gated]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list "" $gated]
    }
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      set gated 1
      set net [[$gate findITerm CLK] getNet]
      continue
    }
    set net NULL
    foreach candidate [$gate getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        set net [$candidate getNet]
      }
    }
  }
  return [list "" $gated]
}

# Ungated registers of each clock port: a dict from port to instances.
proc clock_register_candidates {} {
  set registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
        && [$inst findITerm CLK] ne "NULL"} {
      lassign [clock_net_root [[$inst findITerm CLK] getNet]] port gated
      if {$port ne "" && !$gated} {
        dict lappend registers $port $inst
      }
    }
  }
  return $registers
}

proc clock_pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[$iterm getBBox] ne ""} {
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Gives each macro a leaf buffer of its own, a twin of the nearest leaf buffer that clocks ungated
# registers of the same port, on the same input net. The macro then sees a leaf's
# arrival without loading a register leaf. Returns lines for the report.
proc clock_attach_pins {detached} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set candidates [clock_register_candidates]
  set by_inst [dict create]
  foreach entry $detached {
    lassign $entry inst pin old_net
    dict lappend by_inst [$inst getName] [list $inst $pin $old_net]
  }
  set lines {}
  dict for {name entries} $by_inst {
    lassign [lindex $entries 0] inst pin old_net
    set iterm [$inst findITerm $pin]
    lassign [clock_pin_xy $iterm] x y
    set port [lindex [clock_net_root $old_net] 0]
    set registers {}
    if {[dict exists $candidates $port]} {
      set registers [dict get $candidates $port]
    }
    # The nearest leaf buffer, so that the twin's own wire to the macro is short.
    set best ""
    set best_distance 0
    set seen [dict create]
    foreach register $registers {
      set leaf_net [[$register findITerm CLK] getNet]
      if {[dict exists $seen [$leaf_net getName]]} {
        continue
      }
      dict set seen [$leaf_net getName] 1
      foreach candidate [$leaf_net getITerms] {
        if {![$candidate isOutputSignal]} {
          continue
        }
        set box [[$candidate getInst] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $register
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "clock: no ungated register of $port for $name"
    }
    set leaf_net [[$best findITerm CLK] getNet]
    set leaf ""
    foreach candidate [$leaf_net getITerms] {
      if {[$candidate isOutputSignal]} {
        set leaf [$candidate getInst]
      }
    }
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    if {$leaf ne "" && [string match BUF* [[$leaf getMaster] getName]]} {
      set twin [odb::dbInst_create $block [$leaf getMaster] "${name}_clock_buffer"]
      foreach candidate [$leaf getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
          [$twin findITerm [[$candidate getMTerm] getName]] connect [$candidate getNet]
        }
      }
      [$twin findITerm Y] connect $net
      # Beside the leaf buffer, so that the wire to the macro hangs on the twin's own net and
      # the siblings' input net grows by nothing.
      set box [$leaf getBBox]
      $twin setLocation [$box xMin] [$box yMin]
      $twin setPlacementStatus PLACED
      set source "a twin of [$leaf getName]"
    } else {
      odb::dbNet_destroy $net
      set net $leaf_net
      set source "the leaf net itself"
    }
    foreach entry $entries {
      lassign $entry inst pin old_net
      [$inst findITerm $pin] connect $net
    }
    lappend lines [format "%s on %s, %s %.1f um away, which clocks %s" $name [$net getName] $source \
      [expr {$best_distance / double($dbu)}] [$best getName]]
  }
  return $lines
}
