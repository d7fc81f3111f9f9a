source flow/common/kit.tcl
set_thread_count $::env(NUM_THREADS)
source $kit_dir/liberty_suppressions.tcl
source scripts/annotation.tcl
source flow/common/names.tcl

set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
file mkdir $handoff_dir

proc handoff_fail {message} {
  puts "HANDOFF FAIL $message"
  exit 1
}
proc model_fail {message} {
  handoff_fail $message
}
source flow/common/timing_model.tcl

# STAND-ALONE SDC, FIRST READING
# With HANDOFF_MODE the session writes that mode's SDC for its corner and nothing else, since OpenSTA
# cannot take back one mode's input delays to read the next. Port budgets count from at_mean_arrival,
# which needs sign-off's sdc.tcl and a register inside the block, so that register's clock arrival is
# folded into each delay as a number. Any other use of sdc.tcl stops the session before the design
# is loaded.
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
  set mode_sdc $::env(HANDOFF_MODE_SDC)
  set sdc_file [open $mode_sdc]
  set sdc_lines [split [string trimright [read $sdc_file] \n] \n]
  close $sdc_file

  set plan {}
  set folded_clocks {}
  set arrival_words {}
  set line_number 0
  foreach line $sdc_lines {
    incr line_number
    set where "$mode_sdc line $line_number"
    set uses {}
    foreach {whole word} [regexp -all -inline {\$\{?(\w+)} $line] {
      if {[dict exists $arrival_words $word]} {
        lappend uses $word
      }
    }
    if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
      lappend plan [list header]
    } elseif {[regexp {(^\s*|[;\[]\s*)source\s} $line]} {
      handoff_fail "$where reads another file, which chip integration does not have: [string trim $line]"
    } elseif {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent word clock]} {
      dict set arrival_words $word $clock
      if {$clock ni $folded_clocks} {
        lappend folded_clocks $clock
      }
      lappend plan [list clock $indent $word $clock]
    } elseif {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
      handoff_fail "$where asks for the mean arrival in a form that is not folded: [string trim $line]"
    } elseif {[llength $uses] > 0} {
      set pattern {^(\s*set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+)(-?[0-9]+(?:\.[0-9]*)?)(\s+\S.*)$}
      if {![regexp $pattern $line -> head direction word side budget tail] || $word ni $uses} {
        handoff_fail "$where gives a delay against \$[lindex $uses 0] that is not\
          'set_input_delay|set_output_delay {*}\$[lindex $uses 0] -max|-min NUMBER PORTS', so the arrival\
          cannot be folded into it: [string trim $line]"
      }
      lappend plan [list delay $head $direction $side $budget $tail [dict get $arrival_words $word]]
    } else {
      if {[regexp {^\s*set\s+(\w+)\s} $line -> word]} {
        dict unset arrival_words $word
      }
      lappend plan [list copy $line]
    }
  }
}

# ROUTED DESIGN, ONE CORNER
# Macros come in as the views that the level was built and signed off on, for the same corner.
foreach lib [concat [kit_libs $corner] $::env(HANDOFF_MACRO_LIBS_$corner)] {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]
escape_stray_slashes

if {[info exists ::env(HANDOFF_MODE)]} {
  # STAND-ALONE SDC, PARASITICS
  if {[catch {read_spef_complete $::env(HANDOFF_SPEF)} message]} {
    handoff_fail $message
  }

  # STAND-ALONE SDC, ARRIVALS
  # The SDC is read as sign-off reads it, with the tree built. Asked again afterwards, at_mean_arrival
  # names the same register. The timer applies a reference pin's late arrival to -max delays and its
  # early one to -min delays, so both are kept.
  set clock_tree_built 1
  if {[catch {read_sdc $mode_sdc} message]} {
    handoff_fail "$mode_sdc could not be read: $message"
  }
  set arrivals {}
  foreach clock $folded_clocks {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
      handoff_fail "$clock has no reference register in $mode at $corner (at_mean_arrival gave '$words')"
    }
    set pin [lindex $words 3]
    set register [get_full_name $pin]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set mean [mean_clock_arrival $clock]
    foreach value [list $late $early $mean] {
      if {![string is double -strict $value] || abs($value) > 1e6} {
        handoff_fail "$clock at $register in $mode at $corner has no usable arrival ($late late, $early early)"
      }
    }
    dict set arrivals $clock [list $register [format %.1f $late] [format %.1f $early] [format %.1f $mean]]
  }

  # STAND-ALONE SDC, WRITING
  set database_sum [string range [lindex [exec sha256sum $::env(HANDOFF_ODB)] 0] 0 11]
  set written $handoff_dir/${design}_$corner.$mode.sdc
  set out [open $written w]
  foreach item $plan {
    switch [lindex $item 0] {
      copy {
        puts $out [lindex $item 1]
      }
      header {
        puts $out [join [list \
          "# This copy holds for $corner alone. Each clock's arrival at the register nearest the mean of its" \
          "# registers, measured in $mode mode at $corner on $::env(HANDOFF_ODB) (sha256 $database_sum)" \
          "# with [file tail $::env(HANDOFF_SPEF)], is folded into the budgets: the late arrival into -max" \
          "# and the early one into -min. An input delay is its budget plus that arrival and an output delay" \
          "# its budget less it, both counted from the clock pin, as the arcs of ${design}_$corner.lib are."] \n]
      }
      clock {
        lassign $item kind indent word clock
        lassign [dict get $arrivals $clock] register late early mean
        puts $out "$indent# $clock reaches $register at $late ps late and $early ps early\
          ($corner, $mode, register mean $mean ps)"
        puts $out "${indent}set $word {-clock $clock}"
      }
      delay {
        lassign $item kind head direction side budget tail clock
        lassign [dict get $arrivals $clock] register late early
        set arrival [expr {$side eq "max" ? $late : $early}]
        set sign [expr {$direction eq "input" ? "+" : "-"}]
        set delay [format %.1f [expr "$budget $sign $arrival"]]
        puts $out "$head$delay$tail  ;# $budget $sign $arrival"
      }
    }
  }
  close $out

  dict for {clock values} $arrivals {
    lassign $values register late early mean
    puts "HANDOFF $design $corner $mode $clock late $late early $early mean $mean ps at $register"
  }
  puts "HANDOFF $corner $mode written [file tail $written]"
  exit
}

# TIMING MODEL
# One corner for each session: with several loaded, the fast model takes the slow clock-to-output.
# The driving cells and derates are held back while the SDC is read and put in further down.
set port_drives {}
set derate_calls {}
rename set_driving_cell kit_set_driving_cell
rename set_timing_derate kit_set_timing_derate
proc set_driving_cell {args} {
  lappend ::port_drives $args
}
proc set_timing_derate {args} {
  lappend ::derate_calls $args
}
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename kit_set_driving_cell set_driving_cell
rename set_timing_derate {}
rename kit_set_timing_derate set_timing_derate

# DERATES
# Kept for the model's setup and hold arcs (flow/common/timing_model.tcl).
model_read_derates $derate_calls

# PARASITICS
# The extraction rules have one corner, so each session extracts the same wires. The timer counts
# them once the SPEF is read back, and the model is written only if every loaded driver has them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set spef $handoff_dir/kcc_top_$corner.spef
write_spef $spef
read_spef $spef
lassign [annotation_check] unannotated partial unloaded
if {[llength $unannotated] > 0} {
  puts "HANDOFF FAIL [llength $unannotated] loaded drivers have no parasitics: [lrange $unannotated 0 9]"
  exit 1
}
puts "HANDOFF $corner annotation: every loaded driver annotated, $partial in part, $unloaded without a load"

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# PORT DRIVE
# The model is timed at the slews of sign-off's driving cells, and each cell's own delay, measured
# as the change in arrival at the port's first load, is taken out of the arcs further down, since
# the integrator's driver adds it again at the pin. A port without an arrival (tied or reset)
# stays undriven. Once asked for an arrival, the timer keeps each net's reduced model, which a later
# driving cell or write_timing_model's unloading of the outputs does not reach, so the SPEF is read
# again before the model is written.
proc first_load_arrivals {port} {
  set load ""
  foreach pin [get_fanout -from $port -pin_levels 1 -flat] {
    if {[get_full_name $pin] ne [get_full_name $port]} {
      set load $pin
      break
    }
  }
  if {$load eq ""} {
    return {}
  }
  set arrivals {}
  foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
    set value [get_property $load $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return {}
    }
    lappend arrivals $value
  }
  return $arrivals
}

set driven_ports {}
set undriven_arrivals {}
foreach call $port_drives {
  set measured {}
  foreach port [lindex $call end] {
    set arrivals [first_load_arrivals $port]
    if {[llength $arrivals] > 0} {
      lappend measured $port
      dict set driven_ports [get_full_name $port] $port
      dict set undriven_arrivals [get_full_name $port] $arrivals
    }
  }
  if {[llength $measured] > 0} {
    set_driving_cell {*}[lrange $call 0 end-1] $measured
  }
}
read_spef $spef
if {$corner ne "TT"} {
  file delete $spef
} else {
  file rename -force $spef $handoff_dir/kcc_top.spef
}

# VIEWS
# The clock-to-output arcs come from the plain delays, the setup and hold arcs from sign-off's
# derated ones (flow/common/timing_model.tcl).
set model $handoff_dir/kcc_top_$corner.lib
model_write_plain kcc_top_$corner kcc_top $model

set clock_sources {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_sources [get_full_name $pin]
  }
}
set drive_delays {}
set clock_delays {}
dict for {name port} $driven_ports {
  set arrivals [first_load_arrivals $port]
  if {[llength $arrivals] == 0} {
    handoff_fail "$name has no arrival once driven"
  }
  set undriven [dict get $undriven_arrivals $name]
  foreach key {rise_early rise_late fall_early fall_late} before $undriven after $arrivals {
    dict set drive_delays $name $key [expr {$after - $before}]
  }
  if {$name in $clock_sources} {
    lappend clock_delays "$name [format %.1f [dict get $drive_delays $name rise_late]] ps"
  }
}
puts "HANDOFF $corner driving cells taken out at [dict size $drive_delays] ports ([join $clock_delays {, }])"

# MERGED MODEL
# Timing groups are keyed by pin, related pin and type. Each group loses the delay of the driving
# cells at its pins, late where the port's arrival makes the arc longer (clock-to-output, data into
# setup, clock into hold) and early where it makes it shorter.
proc drive_delay {port key} {
  if {[dict exists $::drive_delays $port]} {
    return [dict get $::drive_delays $port $key]
  }
  return 0.0
}

proc without_drive {key text} {
  lassign $key pin related type
  if {![dict exists $::drive_delays $pin] && ![dict exists $::drive_delays $related]} {
    return $text
  }
  if {[regexp {^(rising|falling)_edge$} $type -> edge]} {
    set edge [expr {$edge eq "rising" ? "rise" : "fall"}]
    set late [drive_delay $related ${edge}_late]
    set offsets [list cell_rise [expr {-$late}] cell_fall [expr {-$late}]]
  } elseif {[regexp {^setup_(rising|falling)$} $type -> edge]} {
    set clock [drive_delay $related [expr {$edge eq "rising" ? "rise" : "fall"}]_early]
    set offsets [list rise_constraint [expr {$clock - [drive_delay $pin rise_late]}] \
      fall_constraint [expr {$clock - [drive_delay $pin fall_late]}]]
  } elseif {[regexp {^hold_(rising|falling)$} $type -> edge]} {
    set clock [drive_delay $related [expr {$edge eq "rising" ? "rise" : "fall"}]_late]
    set offsets [list rise_constraint [expr {[drive_delay $pin rise_early] - $clock}] \
      fall_constraint [expr {[drive_delay $pin fall_early] - $clock}]]
  } elseif {[regexp {^(min|max)_clock_tree_path$} $type -> bound]} {
    set side [expr {$bound eq "min" ? "early" : "late"}]
    set offsets [list cell_rise [expr {-[drive_delay $pin rise_$side]}] \
      cell_fall [expr {-[drive_delay $pin fall_$side]}]]
  } else {
    handoff_fail "a $type arc of $pin against '$related' has no rule for the driving cell"
  }
  set lines {}
  set table ""
  foreach line [split $text \n] {
    regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> table
    if {[dict exists $offsets $table] && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
      set offset [dict get $offsets $table]
      set shifted [lmap number [split $numbers ,] { format %.5f [expr {$number + $offset}] }]
      set line $head[join $shifted ,]$tail
    }
    lappend lines $line
  }
  return [join $lines \n]
}

set replaced [model_write_derated kcc_top_$corner kcc_top $model without_drive]
puts "HANDOFF $corner $replaced setup and hold arcs written from derated delays"

if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/kcc_top.lef
}
puts "HANDOFF $corner written"
