# TIMING MODELS WITH THE SDC'S DERATES
# write_timing_model sets every derate aside. A model's clock-to-output arcs are written from the
# plain delays, and the derates of the level that reads the model apply to them in place as to any
# cell. No derate reaches a model's setup and hold arcs, so those are written again from derated
# delays: the plain delays go out through an SDF, scaled by the derates, and are read back, and a
# second model gives the setup, hold, recovery and removal arcs that take the place of the plain ones.
# The top's hand-off models (flow/top/handoff.tcl) and the slice views that the top is built on
# (flow/top/slice_views.tcl) are written this way. The caller defines model_fail, which stops its
# session with a message.

# The set_timing_derate calls of an SDC, each a list of its words, kept in ::model_derates by delay
# kind, side and library cell, where "" stands for every cell. A call that the model cannot carry
# stops the session.
proc model_read_derates {calls} {
  set ::model_derates {}
  foreach call $calls {
    set kinds {}
    set side ""
    set factor ""
    set cells {}
    foreach word $call {
      if {$word in {-early -late}} {
        set side [string range $word 1 end]
      } elseif {$word eq "-cell_delay"} {
        lappend kinds cell
      } elseif {$word eq "-net_delay"} {
        lappend kinds net
      } elseif {[string is double -strict $word]} {
        set factor $word
      } elseif {[string match -* $word]} {
        model_fail "set_timing_derate $call: $word is not carried into the model"
      } else {
        foreach object $word {
          if {[sta::object_type $object] ne "LibertyCell"} {
            model_fail "set_timing_derate $call: only library cells are carried into the model"
          }
          lappend cells [get_name $object]
        }
      }
    }
    if {$side eq "" || $factor eq "" || ([llength $cells] > 0 && $kinds ne "cell")} {
      model_fail "set_timing_derate $call is not carried into the model"
    }
    if {[llength $kinds] == 0} {
      set kinds {cell net}
    }
    if {[llength $cells] == 0} {
      set cells [list ""]
    }
    foreach kind $kinds {
      foreach cell $cells {
        dict set ::model_derates $kind $side $cell $factor
      }
    }
  }
}

proc model_derate_factor {kind side cell} {
  foreach key [list $cell ""] {
    if {[dict exists $::model_derates $kind $side $key]} {
      return [dict get $::model_derates $kind $side $key]
    }
  }
  return 1.0
}

# The model from the plain delays, beside the final one (MODEL with .plain.lib for .lib).
proc model_write_plain {library cell model} {
  write_timing_model -library_name $library -cell_name $cell [file rootname $model].plain.lib
}

# The groups of a Liberty file in order: {} and the line for a line outside any timing group, and
# {pin related_pin timing_type} and the group's text for each timing group.
proc liberty_groups {file} {
  set handle [open $file]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set groups {}
  set pin ""
  set group {}
  set depth 0
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {$depth == 0 && ![regexp {^\s*timing\(\)\s*\{} $line]} {
      lappend groups {} $line
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      set text [join $group \n]
      set group {}
      set related ""
      regexp {related_pin : "([^"]+)"} $text -> related
      if {![regexp {timing_type : (\w+)} $text -> type]} {
        model_fail "$file has a timing group of $pin without a type"
      }
      lappend groups [list $pin $related $type] $text
    }
  }
  return $groups
}

# Writes MODEL from the plain model that model_write_plain left and a derated one, and returns the
# number of check arcs taken from the derated one. With adjust given, each timing group's text is
# passed through [adjust KEY TEXT] on its way out. The files in between are deleted.
proc model_write_derated {library cell model {adjust ""}} {
  set stem [file rootname $model]
  set plain_model $stem.plain.lib
  set derated_model $stem.derated.lib
  set plain_sdf $stem.plain.sdf
  set derated_sdf $stem.derated.sdf
  write_sdf -digits 4 -no_timestamp $plain_sdf
  set sdf_in [open $plain_sdf]
  set sdf_out [open $derated_sdf w]
  set sdf_cell ""
  set triple {\((-?[0-9.]+):(-?[0-9.]*):(-?[0-9.]+)\)}
  while {[gets $sdf_in line] >= 0} {
    regexp {\(CELLTYPE "([^"]*)"\)} $line -> sdf_cell
    if {[regexp {\((IOPATH|INTERCONNECT)\s} $line -> path]} {
      set kind [expr {$path eq "IOPATH" ? "cell" : "net"}]
      set early [model_derate_factor $kind early $sdf_cell]
      set late [model_derate_factor $kind late $sdf_cell]
      set scaled ""
      set rest $line
      while {[regexp -indices $triple $rest whole]} {
        regexp $triple $rest -> least typical most
        append scaled [string range $rest 0 [lindex $whole 0]-1] \
          ([format %.4f [expr {$least * $early}]]:$typical:[format %.4f [expr {$most * $late}]])
        set rest [string range $rest [lindex $whole 1]+1 end]
      }
      set line $scaled$rest
    }
    puts $sdf_out $line
  }
  close $sdf_in
  close $sdf_out

  # The writer gives some conditional arcs a COND that the reader does not match. Those arcs keep
  # the unconditional arc's delay, which moves a hold arc by up to 2 ps.
  suppress_message STA 191
  read_sdf $derated_sdf
  write_timing_model -library_name $library -cell_name $cell $derated_model

  # Timing groups are keyed by pin, related pin and type.
  set derated_checks {}
  foreach {key text} [liberty_groups $derated_model] {
    if {[regexp {^(setup|hold|recovery|removal)_} [lindex $key 2]]} {
      dict set derated_checks $key $text
    }
  }
  set out [open $model w]
  set replaced 0
  foreach {key text} [liberty_groups $plain_model] {
    if {[regexp {^(setup|hold|recovery|removal)_} [lindex $key 2]]} {
      if {![dict exists $derated_checks $key]} {
        model_fail "the derated model has no [lindex $key 2] arc of [lindex $key 0] against [lindex $key 1]"
      }
      set text [dict get $derated_checks $key]
      incr replaced
    }
    if {$key ne "" && $adjust ne ""} {
      set text [$adjust $key $text]
    }
    puts $out $text
  }
  close $out
  if {$replaced != [dict size $derated_checks]} {
    model_fail "the derated model has [dict size $derated_checks] checks and the plain one $replaced"
  }
  file delete $plain_model $derated_model $plain_sdf $derated_sdf
  return $replaced
}
