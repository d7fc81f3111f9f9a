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
#   hold     at FF, the cells of hold misses (launching register, then the data path) take a
#            slower flavour (SL to L, L to R);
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
  # lost (STA-1652) until the nets were renamed as the final stage renames them.
  source flow/common/names.tcl
  rename_nets_apart
  if {$with_spef} {
    read_spef $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(STAGE_SDC)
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
    set handle [open $reports/eco_hold.txt w]
    puts $handle [format "before: hold %s ps at FF" [eco_worst min]]
    set swaps 0
    for {set round 0} {$round < 4} {incr round} {
      set done 0
      foreach path [find_timing_paths -path_delay min -group_path_count 400 -endpoint_path_count 1 -slack_max 0] {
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
    puts $handle [format "after: hold %s ps at FF; %d swaps" [eco_worst min] $swaps]
    close $handle
    write_db $out_dir/8_eco_hold.odb
  }
  setup {
    eco_open $out_dir/8_eco_hold.odb SS 1
    set margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
    set handle [open $reports/eco_setup.txt w]
    puts $handle [format "before: setup %s ps at SS, margin %s ps" [eco_worst max] $margin]
    set swaps 0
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
      puts $handle [format "setup round %d: %d swaps, setup %s ps" $round $done [eco_worst max]]
      if {$done == 0} {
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
    puts $handle [format "after: setup %s ps at SS; %d swaps; SLVT %.1f%% of %d cells" \
      [eco_worst max] $swaps [expr {100.0 * [dict get $counts SL] / $cells}] $cells]
    close $handle
    write_db $out_dir/8_eco.odb
  }
}
