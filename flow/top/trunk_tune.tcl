source flow/common/kit.tcl
set_thread_count $::env(NUM_THREADS)
source $kit_dir/liberty_suppressions.tcl
source flow/top/clock_trunk.tcl
source flow/common/names.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set phase $::env(TUNE_PHASE)
set database [expr {[file exists $out_dir/8_eco_trunk.odb] ? "8_eco_trunk.odb" : "8_route.odb"}]

# BRANCHES
# Each region's tap and each slice's pin hangs on a branch of its own below the shared trunk. The
# branch's repeaters and delay cells change flavour in place, which keeps every outline, pin and wire.
proc trunk_branches {} {
  set taps [dict create]
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^core_clk_tap_(W_[SN]|[SN][0-9])(_G)?$} $name -> region gate]} {
      dict set taps $region$gate $inst
    } elseif {[regexp {^core_clk_tap_(W_[SN]|[SN][0-9])(_G)?_(repeater|delay)[0-9]+$} $name -> region gate]} {
      dict lappend cells $region$gate $inst
    } elseif {[regexp {^core_clk_(u_slice[0-9])_(buffer|repeater[0-9]+|buffer_delay[0-9]+)$} $name -> slice]} {
      dict lappend cells $slice $inst
    }
  }
  set branches [dict create]
  dict for {name list} $cells {
    dict set branches $name cells $list
    if {[dict exists $taps $name]} {
      dict set branches $name tap [dict get $taps $name]
    }
  }
  return $branches
}

proc read_table {file} {
  set table [dict create]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[llength $line] >= 2} {
      dict set table [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $handle
  return $table
}

switch $phase {
  measure {
    # ARRIVALS AT ONE CORNER
    # One corner a session, since several loaded give one arrival for all of them.
    set corner $::env(TUNE_CORNER)
    foreach lib [concat [kit_libs $corner] $::env(MACRO_LIBS_$corner)] {
      read_liberty $lib
    }
    read_db $out_dir/$database
    rename_nets_apart
    read_spef $out_dir/8_route.spef
    set ::clock_tree_built 1
    read_sdc $::env(STAGE_SDC)
    set_propagated_clock [all_clocks]
    set handle [open $::env(SLICE_VIEW_DIR)/kcc_slice_$corner.latency]
    set slice_latency [string trim [read $handle]]
    close $handle
    set handle [open $reports/trunk_$corner.txt.new w]
    dict for {name entry} [trunk_branches] {
      if {![dict exists $entry cells]} {
        continue
      }
      if {[dict exists $entry tap]} {
        set arrival [lindex [trunk_region_arrival [dict get $entry tap]] 0]
      } else {
        set arrival [expr {[trunk_arrival $name/core_clk] + $slice_latency}]
      }
      puts $handle [format "%s %.2f" $name $arrival]
    }
    close $handle
    file rename -force $reports/trunk_$corner.txt.new $reports/trunk_$corner.txt
  }
  apply {
    # SWAPS
    # Each branch's error is the mean of its distance from the median at SS and at FF, the latter
    # scaled to SS. A branch that the extracted trunk clocks early at one corner is often late at the
    # other (wire against cell delay), so one flavour per cell can only split the difference. A swap
    # moves a branch by 3 to 10 ps: each branch keeps its own measured step, and the delay cells, whose
    # steps are the smallest, go first.
    read_db $out_dir/$database
    set slow [read_table $reports/trunk_SS.txt]
    set fast [read_table $reports/trunk_FF.txt]
    set state [expr {[file exists $reports/trunk_state.txt] ? [read_table $reports/trunk_state.txt] : [dict create]}]
    set slow_median [lindex [lsort -real [dict values $slow]] [expr {[dict size $slow] / 2}]]
    set fast_median [lindex [lsort -real [dict values $fast]] [expr {[dict size $fast] / 2}]]
    set scale [expr {$slow_median / $fast_median}]
    set handle [open $reports/eco_trunk.txt a]
    puts $handle [format "round %s: SS %.1f to %.1f ps (median %.1f), FF %.1f to %.1f ps (median %.1f)" $::env(TUNE_ROUND) \
      [tcl::mathfunc::min {*}[dict values $slow]] [tcl::mathfunc::max {*}[dict values $slow]] $slow_median \
      [tcl::mathfunc::min {*}[dict values $fast]] [tcl::mathfunc::max {*}[dict values $fast]] $fast_median]
    set new_state [dict create]
    dict for {name entry} [trunk_branches] {
      if {![dict exists $entry cells]} {
        continue
      }
      if {![dict exists $slow $name] || ![dict exists $fast $name]} {
        error "trunk: branch $name was not measured at both corners"
      }
      set error [expr {(([dict get $slow $name] - $slow_median) + ([dict get $fast $name] - $fast_median) * $scale) / 2}]
      set step 6.0
      if {[dict exists $state $name]} {
        lassign [dict get $state $name] before count old_step
        set step $old_step
        if {$count > 0} {
          set step [expr {max(2.0, abs($error - $before) / $count)}]
        }
      }
      # The last round only reports.
      set count [expr {$::env(TUNE_ROUND) < 4 ? int(round(abs($error) / $step)) : 0}]
      set made 0
      if {abs($error) > 3.0 && $count > 0} {
        set direction [expr {$error > 0 ? 1 : -1}]
        set cells {}
        foreach inst [dict get $entry cells] {
          lappend cells [list [expr {[string match *delay* [$inst getName]] ? 0 : 1}] $inst]
        }
        for {set i 0} {$i < $count} {incr i} {
          foreach pair [lsort -integer -index 0 $cells] {
            set inst [lindex $pair 1]
            if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> stem vt]} {
              continue
            }
            set index [expr {[lsearch {R L SL} $vt] + $direction}]
            if {$index < 0 || $index > 2} {
              continue
            }
            set target [[ord::get_db] findMaster $stem[lindex {R L SL} $index]]
            if {$target ne "NULL"} {
              $inst swapMaster $target
              incr made
              break
            }
          }
        }
        puts $handle [format "  %s: %+.1f ps, %d %s at %.1f ps a swap" $name $error $made \
          [expr {$direction > 0 ? "faster" : "slower"}] $step]
      }
      dict set new_state $name [list $error $made $step]
    }
    close $handle
    set handle [open $reports/trunk_state.txt w]
    dict for {name values} $new_state {
      puts $handle "$name $values"
    }
    close $handle
    write_db $out_dir/8_eco_trunk.odb
  }
}
