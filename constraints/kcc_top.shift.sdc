# CLOCKS (ps)
# The tester runs all three clocks at 10 ns in shift. They stay unrelated, as each chain keeps to one clock.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
set_case_analysis 1 [get_ports scan_en]    ;# every scan flop takes its scan input
set_case_analysis 1 [get_ports test_mode]  ;# reset synchronizers bypassed, so the tester owns the resets

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The RAMs have a typical view only. The register files inside the slices only appear in a flat netlist.
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells] > 0} {
    set_timing_derate -cell_delay -early 0.90 $cells
    set_timing_derate -cell_delay -late 1.10 $cells
  }
}

# PORT DRIVE AND LOAD (fF)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE_CLK: SCAN CHAINS 0 TO 18
# The tester gives 40% of the period on each side.
set outside [at_mean_arrival core_clk]
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]
  scan_in[17] scan_in[18]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
  scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$outside -max 4000 $scan_core_in
set_input_delay {*}$outside -min 0 $scan_core_in
set_output_delay {*}$outside -max 4000 $scan_core_out
set_output_delay {*}$outside -min 0 $scan_core_out

# CORE_CLK: LANES AND NOTICES
# Held by the tester during shift, and timed at the same 40% so that no input is left without a delay.
set lane_in [get_ports {ev0_valid ev0_data[*] ev1_valid ev1_data[*] ev2_valid ev2_data[*] ev3_valid ev3_data[*]
  wu0_ready wu1_ready wu2_ready wu3_ready wu_health_ready}]
set lane_out [get_ports {ev0_ready ev1_ready ev2_ready ev3_ready wu0_valid wu0_data[*] wu1_valid wu1_data[*]
  wu2_valid wu2_data[*] wu3_valid wu3_data[*] wu_health_valid wu_health_data[*]}]
set_input_delay {*}$outside -max 4000 $lane_in
set_input_delay {*}$outside -min 0 $lane_in
set_output_delay {*}$outside -max 4000 $lane_out
set_output_delay {*}$outside -min 0 $lane_out

# APB_CLK: SCAN CHAIN 19 AND APB
set outside [at_mean_arrival apb_clk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[19]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[19]}]
set_input_delay {*}$outside -max 4000 $apb_in
set_input_delay {*}$outside -min 0 $apb_in
set_output_delay {*}$outside -max 4000 $apb_out
set_output_delay {*}$outside -min 0 $apb_out

# TCK: SCAN CHAIN 20 AND TAP
# tap_tdo leaves a falling-edge flop, half a period before the rising edge its delay counts against.
set outside [at_mean_arrival tck]
set tap_in [get_ports {tap_tms tap_tdi scan_in[20]}]
set_input_delay {*}$outside -max 4000 $tap_in
set_input_delay {*}$outside -min 0 $tap_in
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[20]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[20]}]
set_output_delay {*}$outside -max 2000 [get_ports tap_tdo]
set_output_delay {*}$outside -min 0 [get_ports tap_tdo]

# RESETS
# With the synchronizers bypassed, core_rst_n and apb_rst_n reach every synchronous reset of their domains, and
# apb_rst_n also gates apb_pready. They are bounded to half the shift period and have no hold. trst_n clears the TAP directly, as in function.
set shift_resets [get_ports {core_rst_n apb_rst_n}]
set_max_delay 5000 -from $shift_resets           ;# asynchronous resets, bounded instead of timed against a clock
set_false_path -hold -from $shift_resets         ;# asynchronous resets have no hold relation to any clock
set_max_delay 1000 -from [get_ports trst_n]      ;# TAP reset, asynchronous to tck
set_false_path -hold -from [get_ports trst_n]    ;# TAP reset has no hold relation to tck

# CLOCK CROSSINGS
# The functional crossings remain as in the func mode until the scan muxes cut them, and keep the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]  ;# APB request and held bus
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]  ;# acknowledge, held read data
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]      ;# BIST request from the TAP
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]      ;# BIST done, busy, held fail bits
# Hold has no meaning between unrelated clocks, so it is cut on exactly the bounded crossings.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
