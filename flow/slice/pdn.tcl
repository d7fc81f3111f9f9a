source flow/common/open.tcl
source flow/common/grid.tcl
set out_dir $::env(OUT_DIR)
read_db $out_dir/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD-CELL GRID
# The M7 straps are the slice's supply pins, where the top's M8 straps land.
define_pdn_grid -name slice -voltage_domains CORE -pins M7
add_pdn_stripe -grid slice -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid slice -layer M2 -width $grid_rail_width -followpins
add_pdn_stripe -grid slice -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing \
  -pitch $grid_m5_pitch -offset $grid_m5_offset
add_pdn_stripe -grid slice -layer M6 -width $grid_m6_width -spacing $grid_m6_spacing \
  -pitch $grid_m6_pitch -offset $grid_m6_offset
add_pdn_stripe -grid slice -layer M7 -width $grid_m7_width -spacing $grid_m7_spacing \
  -pitch $grid_m7_pitch -offset $grid_m7_offset
add_pdn_stripe -grid slice -layer M7 -width $grid_m7_width -spacing $grid_m7_spacing \
  -pitch $grid_m7_pitch -offset $grid_m7_mid_offset
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch $grid_m6_m7_cut_pitch

# REGISTER FILES
# Their VDD and VSS are M4 bars across the whole macro. The macro grid's own M5 and M6 pairs pick
# them up and carry them to the M7 straps that cross each macro.
define_pdn_grid -name register_files -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_stripe -grid register_files -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing \
  -pitch $grid_macro_m5_pitch -offset $grid_macro_m5_offset
add_pdn_stripe -grid register_files -layer M6 -width $grid_m6_width -spacing $grid_m6_spacing \
  -pitch $grid_macro_m6_pitch -offset $grid_macro_m6_offset
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch $grid_m6_m7_cut_pitch

pdngen

# SUPPLY PINS
# pdngen pins the whole M7 straps, and also the M6 straps where they touch the west edge. The
# slice is fed only where the top's M8 straps cross its M7 (VDD first, then VSS, one pair per M8
# pitch from the slice origin), so each M7 strap is pinned at those crossings alone. The IR
# analysis of either level then draws the current where it enters.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {net_name order} {VDD 0 VSS 1} {
  set first [expr {$grid_m8_offset + $order * ($grid_m8_width + $grid_m8_spacing)}]
  foreach bterm [[[ord::get_db_block] findNet $net_name] getBTerms] {
    set straps {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M7"} {
          lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    foreach strap $straps {
      lassign $strap layer x_low y_low x_high y_high
      for {set y $first} {$y * $dbu < $y_high} {set y [expr {$y + $grid_m8_pitch}]} {
        set bottom [expr {max(round($y * $dbu), $y_low)}]
        set top [expr {min(round(($y + $grid_m8_width) * $dbu), $y_high)}]
        if {$top > $bottom} {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $layer $x_low $bottom $x_high $top
          $bpin setPlacementStatus FIRM
        }
      }
    }
  }
}

# CHECKS
check_power_grid -net VDD -error_file $out_dir/reports/grid_VDD.rpt
check_power_grid -net VSS -error_file $out_dir/reports/grid_VSS.rpt

write_db $out_dir/3_pdn.odb
