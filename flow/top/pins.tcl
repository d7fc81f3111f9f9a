# NORTH EDGE (M5), WEST TO EAST
#   span                 pins in order
#   west column          wu_health_valid, wu_health_data[0:16], wu_health_ready
#   slice 0              ev0_valid, ev0_data[0:127], ev0_ready, wu0_valid, wu0_data[0:63], wu0_ready
#   slice 1              ev1_valid, ev1_data[0:127], ev1_ready, wu1_valid, wu1_data[0:63], wu1_ready
#   slice 2              ev2_valid, ev2_data[0:127], ev2_ready, wu2_valid, wu2_data[0:63], wu2_ready
#   slice 3              ev3_valid, ev3_data[0:127], ev3_ready, wu3_valid, wu3_data[0:63], wu3_ready
#   middle channel       scan_out[17], scan_in[18] (between slices 1 and 2)
#
# WEST EDGE (M4), SOUTH TO NORTH, ENDING 4 UM BELOW THE RAM COLUMN
#   TAP group            tap_tdo, tap_tdi, tap_tms, tck
#   APB group            apb_pslverr, apb_pready, apb_prdata[0:31], apb_pwdata[0:31], apb_paddr[0:11],
#                        apb_pwrite, apb_penable, apb_psel, apb_clk
#
# SOUTH EDGE (M5), WEST TO EAST
#   west column          trst_n, apb_rst_n, scan_in[16:17], scan_in[19:20], scan_out[16],
#                        scan_out[18:20]
#   slice s              scan_in[4s:4s+3] in the west third, scan_out[4s:4s+3] in the east third,
#                        below the slice's own scan pins
#   middle channel       core_rst_n, test_mode, scan_en, core_clk (between slices 1 and 2)

# A bus name expands to its bits, lowest first.
proc pin_names {specs} {
  set names {}
  foreach spec $specs {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $spec -> base low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $spec
    }
  }
  return $names
}

# Spread pins evenly over a span of an edge, centred, each on a track of the layer.
proc place_pin_row {specs layer edge from to} {
  global die_width die_height
  set names [pin_names $specs]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set track_grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {$edge in {north south}} {
    set pitch [ord::dbu_to_microns [lindex [$track_grid getGridPatternX 0] 2]]
    set offset [ord::dbu_to_microns [lindex [$track_grid getGridPatternX 0] 0]]
  } else {
    set pitch [ord::dbu_to_microns [lindex [$track_grid getGridPatternY 0] 2]]
    set offset [ord::dbu_to_microns [lindex [$track_grid getGridPatternY 0] 0]]
  }
  set count [llength $names]
  set step [expr {floor(($to - $from) / $count / $pitch) * $pitch}]
  if {$step < $pitch} {
    error "$count pins do not fit between $from and $to um on the $edge edge"
  }
  set start [expr {($from + $to - ($count - 1) * $step) / 2.0}]
  set start [expr {$offset + round(($start - $offset) / $pitch) * $pitch}]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set depth 0.2
  foreach name $names {
    switch $edge {
      north { set location [list $start [expr {$die_height - $depth / 2}]]; set size [list $width $depth] }
      south { set location [list $start [expr {$depth / 2}]]; set size [list $width $depth] }
      west  { set location [list [expr {$depth / 2}] $start]; set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    set start [expr {$start + $step}]
  }
}

# NORTH EDGE
set column_west [expr {$core_margin + 1.0}]
set column_east [expr {$slice_x0 - $channel}]
place_pin_row {wu_health_valid wu_health_data[0:16] wu_health_ready} M5 north $column_west $column_east
for {set lane 0} {$lane < 4} {incr lane} {
  set west [expr {$slice_x0 + $lane * $slice_pitch}]
  place_pin_row [list ev${lane}_valid ev${lane}_data\[0:127\] ev${lane}_ready \
    wu${lane}_valid wu${lane}_data\[0:63\] wu${lane}_ready] \
    M5 north $west [expr {$west + $slice_width}]
}
# The Hilbert order of the top's chains passes from chain 17 to chain 18 in the north strip over
# slice 2. From the west column, those two ports missed setup at global route by up to 72 ps.
set middle [expr {$slice_x0 + 2 * $slice_pitch - $channel}]
place_pin_row {scan_out[17] scan_in[18]} M5 north $middle [expr {$middle + $channel}]

# WEST EDGE
# The APB and TAP groups stand close together just below the RAM column, about a micron a pin, so that
# kcc_apb and kcc_tap can sit beside them whatever the height of the die.
set west_pitch 0.96
set apb_specs {apb_pslverr apb_pready apb_prdata[0:31] apb_pwdata[0:31] apb_paddr[0:11] apb_pwrite apb_penable
  apb_psel apb_clk}
set tap_specs {tap_tdo tap_tdi tap_tms tck}
set apb_high [expr {$ram_bottom - 4.0}]
set apb_low [expr {$apb_high - [llength [pin_names $apb_specs]] * $west_pitch}]
set tap_high [expr {$apb_low - 4.0}]
set tap_low [expr {$tap_high - [llength [pin_names $tap_specs]] * $west_pitch}]
place_pin_row $apb_specs M4 west $apb_low $apb_high
place_pin_row $tap_specs M4 west $tap_low $tap_high

# SOUTH EDGE
place_pin_row {trst_n apb_rst_n scan_in[16:17] scan_in[19:20] scan_out[16] scan_out[18:20]} M5 south \
  $column_west $column_east
for {set lane 0} {$lane < 4} {incr lane} {
  set west [expr {$slice_x0 + $lane * $slice_pitch}]
  set low [expr {4 * $lane}]
  set high [expr {4 * $lane + 3}]
  place_pin_row [list scan_in\[$low:$high\]] M5 south \
    [expr {$west + 0.15 * $slice_width}] [expr {$west + 0.30 * $slice_width}]
  place_pin_row [list scan_out\[$low:$high\]] M5 south \
    [expr {$west + 0.70 * $slice_width}] [expr {$west + 0.85 * $slice_width}]
}
place_pin_row {core_rst_n test_mode scan_en core_clk} M5 south $middle [expr {$middle + $channel}]
