proc stop {message} {
  puts "PHYSICAL REPORT FAIL: $message"
  exit 2
}

# INPUTS
foreach name {DATABASE MAX_SLVT_PCT UTILIZATION_MIN UTILIZATION_MAX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
if {![file exists $::env(DATABASE)]} {
  stop "no database at $::env(DATABASE)"
}
set slice_master_name [expr {[info exists ::env(SLICE_MASTER)] ? $::env(SLICE_MASTER) : "kcc_slice"}]

set_thread_count 3
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc um2 {value} {
  return [expr {$value / double($::dbu) / $::dbu}]
}

set verdicts {}
set failures 0
proc judge {ok message} {
  if {$ok} {
    lappend ::verdicts "PASS $message"
  } else {
    lappend ::verdicts "FAIL $message"
    incr ::failures
  }
}

# CELLS BY KIND
set area [dict create cells 0 taps 0 fill 0 decap 0 macros 0]
set count [dict create cells 0 taps 0 fill 0 decap 0 macros 0]
set threshold [dict create L 0 R 0 SL 0 other 0]
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set kind macros
    if {$name eq $slice_master_name} {
      lappend slices $inst
    }
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set kind [expr {[string match DECAP* $name] ? "decap" : "fill"}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
    set kind taps
  } else {
    set kind cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      dict incr threshold $vt
    } else {
      dict incr threshold other
    }
  }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + $size}]
}

# UTILIZATION
# Standard cells, taps and macros over the core, as the floorplan counts it, and the cells and
# taps over the core that the macros leave free.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set utilization [expr {100.0 * $used / $core_area}]
set free_area [expr {$core_area - [dict get $area macros]}]
set density [expr {$free_area > 0 ? 100.0 * ([dict get $area cells] + [dict get $area taps]) / $free_area : 0.0}]
set cells [dict get $count cells]
set slvt [expr {$cells > 0 ? 100.0 * [dict get $threshold SL] / $cells : 0.0}]

puts [format "physical report: %s (%s)" [file tail $::env(DATABASE)] [$block getName]]
puts ""
puts [format "%-34s %10s %14s" "" count "area um2"]
foreach {kind label} {cells "standard cells (no fill, tap, decap)" taps "taps" fill "fill" decap "decap" macros "macros"} {
  puts [format "%-34s %10d %14.1f" $label [dict get $count $kind] [um2 [dict get $area $kind]]]
}
puts [format "%-34s %10s %14.1f" "core" "" [um2 $core_area]]
puts [format "%-34s %10s %14.1f" "core less macros" "" [um2 $free_area]]
puts ""
puts [format "%-34s %9.1f%%" "utilization (cells, taps, macros)" $utilization]
puts [format "%-34s %9.1f%%" "cells and taps over the free core" $density]
puts ""
puts "threshold mix of the standard cells"
foreach vt {L R SL other} {
  set share [expr {$cells > 0 ? 100.0 * [dict get $threshold $vt] / $cells : 0.0}]
  puts [format "  %-8s %8d %6.1f%%" $vt [dict get $threshold $vt] $share]
}

judge [expr {$cells > 0}] "$cells standard cells"
judge [expr {$slvt <= $::env(MAX_SLVT_PCT)}] [format "SLVT share %.1f%% is at most %s%%" $slvt $::env(MAX_SLVT_PCT)]
judge [expr {$utilization >= $::env(UTILIZATION_MIN) && $utilization <= $::env(UTILIZATION_MAX)}] \
  [format "utilization %.1f%% lies within %s-%s%%" $utilization $::env(UTILIZATION_MIN) $::env(UTILIZATION_MAX)]

# SLICE ROW
# Pitch and channel bars are exact to the database unit, since every copy must land on the same tracks.
if {[llength $slices] > 0} {
  foreach name {PITCH_UM CHANNEL_UM} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      stop "$name is not set, and the database holds [llength $slices] slices"
    }
  }
  set die [$block getDieArea]
  set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
  puts ""
  puts [format "%-10s %-6s %22s %22s %10s %10s" instance orient "lower left um" "upper right um" "pitch um" "channel um"]
  set previous ""
  set south ""
  set north ""
  foreach inst $ordered {
    set box [$inst getBBox]
    set pitch ""
    set channel ""
    if {$previous ne ""} {
      set last [$previous getBBox]
      set pitch [format %.3f [um [expr {[$box xMin] - [$last xMin]}]]]
      set channel [format %.3f [um [expr {[$box xMin] - [$last xMax]}]]]
      judge [expr {abs($pitch - $::env(PITCH_UM)) < 0.5 / $dbu}] \
        "pitch from [$previous getName] to [$inst getName] is $pitch um, $::env(PITCH_UM) um expected"
      judge [expr {abs($channel - $::env(CHANNEL_UM)) < 0.5 / $dbu}] \
        "channel between [$previous getName] and [$inst getName] is $channel um, $::env(CHANNEL_UM) um expected"
    }
    puts [format "%-10s %-6s %22s %22s %10s %10s" [$inst getName] [$inst getOrient] \
      [format "(%.3f, %.3f)" [um [$box xMin]] [um [$box yMin]]] \
      [format "(%.3f, %.3f)" [um [$box xMax]] [um [$box yMax]]] $pitch $channel]
    set south [expr {$south eq "" ? [$box yMin] : min($south, [$box yMin])}]
    set north [expr {$north eq "" ? [$box yMax] : max($north, [$box yMax])}]
    set previous $inst
  }

  # Strips between the slice row and the die edges. The west column is what lies west of the
  # first slice's channel.
  set west [expr {[[[lindex $ordered 0] getBBox] xMin] - [$die xMin]}]
  set east [expr {[$die xMax] - [[[lindex $ordered end] getBBox] xMax]}]
  puts ""
  puts [format "%-34s %10.3f" "die width um" [um [$die dx]]]
  puts [format "%-34s %10.3f" "die height um" [um [$die dy]]]
  puts [format "%-34s %10.3f" "west edge to the first slice um" [um $west]]
  puts [format "%-34s %10.3f" "west column um" [expr {[um $west] - $::env(CHANNEL_UM)}]]
  puts [format "%-34s %10.3f" "last slice to the east edge um" [um $east]]
  puts [format "%-34s %10.3f" "south strip um" [um [expr {$south - [$die yMin]}]]]
  puts [format "%-34s %10.3f" "north strip um" [um [expr {[$die yMax] - $north}]]]
  judge [expr {$south == [[[lindex $ordered 0] getBBox] yMin] && $north == [[[lindex $ordered 0] getBBox] yMax]}] \
    "[llength $ordered] slices stand in one row"
} elseif {[info exists ::env(PITCH_UM)] || [info exists ::env(CHANNEL_UM)]} {
  judge 0 "slice pitch and channel bars are set, and the database holds no $slice_master_name"
}

puts ""
puts [join $verdicts \n]
if {$failures > 0} {
  puts "PHYSICAL REPORT FAIL"
  exit 1
}
puts "PHYSICAL REPORT PASS"
exit 0
