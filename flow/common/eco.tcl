# ECO ON THE ROUTED DATABASE: THRESHOLD-VOLTAGE SWAPS
# The cells of one function and size have the same outline and pins in every threshold flavour,
# so a swap changes the implant and no wire, and the routing stays as it is. A trial that
# repaired with new buffers and sizes and rerouted the changed nets (global_route incremental,
# then detailed_route) had over 1.1 million violations in the router's first pass at 38 GB on the
# routed slice, and was stopped.
#
# Three phases, each a session of its own (ECO_PHASE):
#   extract  the routed database is extracted with the kit's rules and written as SPEF. Extraction
#            alone does not reach the timer: the routed slice of the second full pass read
#            +92.8 ps of setup at SS without reading the SPEF back and -35.0 ps with it, as
#            sign-off did;
#   hold     at FF, the cells of paths under the hold margin (launching register, then the data
#            path) take a slower flavour (SL to L, L to R);
#   setup    at SS, the logic cells of setup misses take a faster flavour (R to L, L to SL).
# One corner a session: with SS and FF loaded, extraction stopped with signal 11 in an earlier
# trial. Setup goes last, so that what hold slowed is sped up again where setup needs it; a
# register that hold slowed keeps its flavour.
source flow/common/kit.tcl
set_thread_count $::env(NUM_THREADS)
source $kit_dir/liberty_suppressions.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set phase $::env(ECO_PHASE)
set spef $out_dir/8_route.spef

proc eco_flavour {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
    return [list $stem $vt]
  }
  return {}
}

# The next flavour in one direction, or "" where there is none or the cell is barred.
proc eco_swap_target {master direction} {
  set parts [eco_flavour $master]
  if {$parts eq ""} {
    return ""
  }
  lassign $parts stem vt
  set order {R L SL}
  set index [lsearch $order $vt]
  set index [expr {$direction eq "faster" ? $index + 1 : $index - 1}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set target "$stem[lindex $order $index]"
  foreach pattern $::kit_dont_use {
    if {[string match $pattern $target] && ![string match SDF* $target]} {
      return ""
    }
  }
  if {[[ord::get_db] findMaster $target] eq "NULL"} {
    return ""
  }
  return $target
}

# inst is the timer's instance; names with brackets are not patterns here.
proc eco_swap {inst direction} {
  set target [eco_swap_target [[[sta::sta_to_db_inst $inst] getMaster] getName] $direction]
  if {$target eq ""} {
    return 0
  }
  replace_cell $inst [lindex [get_lib_cells */$target] 0]
  return 1
}

# The data path of a path end, from its endpoint back: the logic cells, then the launching
# register ("" from a port), as the timer's instances. The pins run on into the clock network,
# which stays untouched.
proc eco_path_insts {path_end} {
  set insts {}
  set launch ""
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    if {[$pin is_top_level_port]} {
      break
    }
    set inst [$pin instance]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      set launch $inst
      break
    }
    if {$inst ni $insts} {
      lappend insts $inst
    }
  }
  return [list $insts $launch]
}

proc eco_hold_room {inst room} {
  set paths [find_timing_paths -path_delay min -from $inst -group_path_count 1]
  return [expr {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] > $room}]
}

# The clock buffer that drives an endpoint register's clock pin, as the timer's instance, or "".
# A macro (a slice at the top, a register file in the slice) has no CLK pin and gets "".
proc eco_clock_leaf {register} {
  set clock_pin [sta::find_pin "[get_full_name $register]/CLK"]
  if {$clock_pin eq "" || $clock_pin eq "NULL"} {
    return ""
  }
  set net [sta::sta_to_db_net [$clock_pin net]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [sta::find_instance [[$driver getInst] getName]]
}

# A later clock at a leaf's registers costs the paths into them hold and the paths out of them
# setup: both must keep room (ps) at SS. An earlier clock costs the paths out of them hold and the
# paths into them setup (early 1).
proc eco_leaf_room {leaf hold_room setup_room {early 0}} {
  set hold_side [expr {$early ? "-from" : "-to"}]
  set setup_side [expr {$early ? "-to" : "-from"}]
  set net [[sta::sta_to_db_inst $leaf] findITerm Y]
  foreach iterm [[$net getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set register [sta::find_instance [[$iterm getInst] getName]]
    if {$register eq ""} {
      return 0
    }
    set min_paths [find_timing_paths -path_delay min $hold_side $register -group_path_count 1]
    if {[llength $min_paths] > 0 && [get_property [lindex $min_paths 0] slack] < $hold_room} {
      return 0
    }
    set max_paths [find_timing_paths -path_delay max $setup_side $register -group_path_count 1]
    if {[llength $max_paths] > 0 && ![eco_setup_room [lindex $max_paths 0] $setup_room]} {
      return 0
    }
  }
  return 1
}

# Whether a setup path keeps room (ps) in the loaded corner. With ::eco_ss_room set, the corner is
# FF and room is the FF slack that stands for ::eco_ss_room ps at SS on a path between registers. A
# path from a port keeps its input delay at every corner, and only its own delay (from the port to
# the endpoint) grows, 1.6 times, so it is judged by that delay: the FF proxy for a register path
# barred every leaf behind the configuration registers, whose inputs take 667 ps of their 1111 ps
# from outside, while their SS slack was about 300 ps (release run, cfg_ecn_shift[2]: 313.7 ps at
# FF over 62 ps of its own).
proc eco_setup_room {path room} {
  # A query of a pin's arrival frees the path: everything is read off the path first.
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set arrival [sta::time_sta_ui [[$path path] arrival]]
  if {![info exists ::eco_ss_room] || ![$start is_top_level_port]} {
    return [expr {$slack >= $room}]
  }
  set port_arrival [expr {max([get_property $start arrival_max_rise], [get_property $start arrival_max_fall])}]
  return [expr {$slack - 0.6 * ($arrival - $port_arrival) >= $::eco_ss_room}]
}

# One round of leaf swaps over work, a list of {register direction early}: each register's clock
# leaf, once a round, takes the next flavour in that direction where eco_leaf_room allows, and goes
# back where the worst slack of kind (min or max) fell. Returns the number of swaps kept.
proc eco_leaf_round {work kind hold_room setup_room} {
  set done 0
  set tried {}
  foreach item $work {
    lassign $item register_name direction early
    set leaf [eco_clock_leaf [sta::find_instance $register_name]]
    if {$leaf eq "" || [lsearch -exact $tried [get_full_name $leaf]] >= 0} {
      continue
    }
    lappend tried [get_full_name $leaf]
    set master [[[sta::sta_to_db_inst $leaf] getMaster] getName]
    if {[eco_swap_target $master $direction] eq "" || ![eco_leaf_room $leaf $hold_room $setup_room $early]} {
      continue
    }
    set before [sta::worst_slack_cmd $kind]
    eco_swap $leaf $direction
    if {[sta::worst_slack_cmd $kind] < $before} {
      replace_cell $leaf [lindex [get_lib_cells */$master] 0]
    } else {
      incr done
    }
  }
  return $done
}

proc eco_worst {kind} {
  return [sta::format_time [sta::worst_slack_cmd $kind] 1]
}

proc eco_open {database corner with_spef} {
  global out_dir spef
  foreach lib [concat [kit_libs $corner] $::env(MACRO_LIBS_$corner)] {
    read_liberty $lib
  }
  read_db $database
  # Nets named as instances make the SPEF ambiguous: on the top, the clock taps' parasitics were
  # lost (STA-1652) until the nets were renamed as the final stage renames them. A database routed
  # before global route escaped the tree builder's stray slashes gets them escaped here, so that the
  # SPEF of the extract phase and the phases that read it agree.
  source flow/common/names.tcl
  rename_nets_apart
  escape_stray_slashes
  if {$with_spef} {
    read_spef_complete $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(STAGE_SDC)
  # Nets held by case analysis in the mode's SDC are timed in another mode, and are repaired here too.
  foreach net [expr {[info exists ::env(FREE_CASE_NETS)] ? $::env(FREE_CASE_NETS) : ""}] {
    unset_case_analysis [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  }
  set_propagated_clock [all_clocks]
}

switch $phase {
  extract {
    eco_open $out_dir/8_route.odb SS 0
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $spef
  }
  hold {
    eco_open $out_dir/[expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "8_route.odb"}] FF 1
    set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
    set handle [open $reports/eco_hold.txt w]
    puts $handle [format "before: hold %s ps at FF, margin %s ps" [eco_worst min] $hold_margin]
    set swaps 0
    for {set round 0} {$round < 6} {incr round} {
      set done 0
      foreach path [find_timing_paths -path_delay min -group_path_count 400 -endpoint_path_count 1 -slack_max $hold_margin] {
        lassign [eco_path_insts $path] cells launch
        set swapped 0
        if {$launch ne "" && [eco_swap $launch slower]} {
          set swapped 1
        }
        if {!$swapped} {
          foreach inst $cells {
            if {[eco_swap $inst slower]} {
              set swapped 1
              break
            }
          }
        }
        incr done $swapped
      }
      incr swaps $done
      puts $handle [format "hold round %d: %d swaps, hold %s ps" $round $done [eco_worst min]]
      if {$done == 0} {
        break
      }
    }
    # Where no slower flavour is left on a miss's path, the clock leaf of its capturing register takes
    # a faster flavour, or else the leaf of its launching register a slower one. The leaf's registers
    # must keep 8 ps of hold on the paths that the change shortens, and 450 ps of setup at FF on the
    # paths that it lengthens (a path with 450 ps at FF keeps about 50 ps at SS, where delays are 1.6
    # times as long; a path from a port is judged by its own delay, eco_setup_room). A swap that leaves
    # the worst hold lower is undone. The setup phase that follows
    # times every path at SS again. On the routed slice of the fourth pass this took hold from -4.8 to
    # -2.7 ps in the flow's timing (7 leaves); 15 ps of room, tried first, let no leaf change.
    set leaf_swaps 0
    for {set round 0} {$round < 4} {incr round} {
      set done 0
      set work {}
      foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
        set endpoint [get_property $path endpoint]
        set startpoint [get_property $path startpoint]
        if {![$endpoint is_top_level_port]} {
          lappend work [list [get_full_name [$endpoint instance]] faster 1]
        }
        # Failing that, the launching register's leaf takes a slower flavour, on the same terms
        # turned round.
        if {![$startpoint is_top_level_port]} {
          lappend work [list [get_full_name [$startpoint instance]] slower 0]
        }
      }
      set ::eco_ss_room 50.0
      set done [eco_leaf_round $work min 8.0 450.0]
      unset ::eco_ss_room
      incr leaf_swaps $done
      puts $handle [format "leaf round %d: %d clock leaves swapped, hold %s ps" $round $done [eco_worst min]]
      if {$done == 0} {
        break
      }
    }
    puts $handle [format "after: hold %s ps at FF; %d swaps" [eco_worst min] $swaps]
    close $handle
    write_db $out_dir/8_eco_hold.odb
  }
  setup {
    eco_open $out_dir/8_eco_hold.odb SS 1
    set margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
    set handle [open $reports/eco_setup.txt w]
    puts $handle [format "before: setup %s ps at SS, margin %s ps" [eco_worst max] $margin]
    # Flavour swaps on the data paths, then clock-leaf swaps, in up to three passes: a leaf swap
    # moves the worst paths elsewhere, where data-path swaps may be left. The rerouted slice of the
    # fifth pass still gained 19 swaps in the eighth round of a single pass, and kept -10.9 ps after
    # its leaf swaps.
    set swaps 0
    set leaf_swaps 0
    for {set pass 0} {$pass < 3} {incr pass} {
      set pass_swaps 0
      for {set round 0} {$round < 8} {incr round} {
        set done 0
        # A later search frees the path ends of an earlier one, so the paths' cells are taken first.
        set work {}
        foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max $margin] {
          lappend work [eco_path_insts $path]
        }
        foreach item $work {
          lassign $item cells launch
          foreach inst $cells {
            if {[eco_swap $inst faster]} {
              incr done
            }
          }
          # The launching register goes faster too where its own hold paths leave room at SS. One
          # register of the slice launched its 40 worst misses.
          if {$launch ne "" && [eco_hold_room $launch 30.0] && [eco_swap $launch faster]} {
            incr done
          }
        }
        incr swaps $done
        incr pass_swaps $done
        puts $handle [format "pass %d, setup round %d: %d swaps, setup %s ps" $pass $round $done [eco_worst max]]
        if {$done == 0} {
          break
        }
      }
      # Where a miss's data path has no faster flavour left, the clock leaf of its capturing register
      # takes a slower one, if that leaf's registers keep 30 ps of hold and the paths they launch keep
      # the margin and 15 ps more, at SS. Where the miss ends at a port, the launching register's leaf
      # takes a faster one, on the same terms turned round. A swap that leaves the worst slack lower is
      # undone. The slice of the fourth pass kept -4.3 ps on five paths from u_fetch/fetch_follows,
      # whose clock comes 150 ps after that of the registers it feeds (run record Fourth full pass). On
      # that routed slice the leaf swaps took setup from -4.3 to +0.8 ps (3 leaves).
      for {set round 0} {$round < 6} {incr round} {
        set done 0
        set work {}
        foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
          set endpoint [get_property $path endpoint]
          set startpoint [get_property $path startpoint]
          if {![$endpoint is_top_level_port]} {
            lappend work [list [get_full_name [$endpoint instance]] slower 0]
          } elseif {![$startpoint is_top_level_port]} {
            lappend work [list [get_full_name [$startpoint instance]] faster 1]
          }
        }
        set done [eco_leaf_round $work max 30.0 [expr {$margin + 15.0}]]
        incr leaf_swaps $done
        incr pass_swaps $done
        puts $handle [format "pass %d, leaf round %d: %d clock leaves swapped, setup %s ps" $pass $round $done [eco_worst max]]
        if {$done == 0} {
          break
        }
      }
      if {$pass_swaps == 0} {
        break
      }
    }

    set counts [dict create L 0 R 0 SL 0]
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [[$inst getMaster] getName]
      set parts [eco_flavour $name]
      if {$parts ne "" && ![string match *FILLER* $name] && ![string match *DECAP* $name]
          && ![string match TAPCELL* $name]} {
        dict incr counts [lindex $parts 1]
        incr cells
      }
    }
    puts $handle [format "after: setup %s ps at SS; %d swaps, %d clock leaves; SLVT %.1f%% of %d cells" \
      [eco_worst max] $swaps $leaf_swaps [expr {100.0 * [dict get $counts SL] / $cells}] $cells]
    close $handle
    write_db $out_dir/8_eco.odb
  }
}
