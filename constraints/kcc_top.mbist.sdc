# CLOCKS (ps)
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Memory BIST: functional clocks, with the BIST controller owning every macro port.
set_case_analysis 0 [get_ports scan_en]    ;# scan shift is off while BIST runs
set_case_analysis 0 [get_ports test_mode]  ;# reset synchronizers are in use, not bypassed
# bist_active is left free here, so its paths to the slices and to the health-table port muxes are timed in this
# mode, with both sides of every mux.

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

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# CORE_CLK: EVENT LANES
set outside [at_mean_arrival core_clk]
set event_in [get_ports {ev0_valid ev0_data[*] ev1_valid ev1_data[*] ev2_valid ev2_data[*] ev3_valid ev3_data[*]}]
set event_out [get_ports {ev0_ready ev1_ready ev2_ready ev3_ready}]
set_input_delay {*}$outside -max 440 $event_in
set_input_delay {*}$outside -min 0 $event_in
set_output_delay {*}$outside -max 440 $event_out
set_output_delay {*}$outside -min 0 $event_out

# CORE_CLK: WEIGHT LANES AND HEALTH NOTICES
set update_in [get_ports {wu0_ready wu1_ready wu2_ready wu3_ready wu_health_ready}]
set update_out [get_ports {wu0_valid wu0_data[*] wu1_valid wu1_data[*] wu2_valid wu2_data[*] wu3_valid wu3_data[*]
  wu_health_valid wu_health_data[*]}]
set_input_delay {*}$outside -max 500 $update_in
set_input_delay {*}$outside -min 0 $update_in
set_output_delay {*}$outside -max 500 $update_out
set_output_delay {*}$outside -min 0 $update_out

# CORE_CLK: SCAN PORTS
# Chains 0 to 18 shift in core_clk. With scan_en low the ports still reach the first and leave the last
# flop of each chain, so they keep a budget here.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]
  scan_in[17] scan_in[18]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
  scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$outside -max 500 $scan_core_in
set_input_delay {*}$outside -min 0 $scan_core_in
set_output_delay {*}$outside -max 500 $scan_core_out
set_output_delay {*}$outside -min 0 $scan_core_out

# APB_CLK: APB
set outside [at_mean_arrival apb_clk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[19]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[19]}]
set_input_delay {*}$outside -max 4000 $apb_in
set_input_delay {*}$outside -min 0 $apb_in
set_output_delay {*}$outside -max 4000 $apb_out
set_output_delay {*}$outside -min 0 $apb_out

# TCK: TAP
# tap_tdo leaves a falling-edge flop. Its delay counts against the rising edge where the next device samples it,
# so the path inside has half a period less the budget.
set outside [at_mean_arrival tck]
set tap_in [get_ports {tap_tms tap_tdi scan_in[20]}]
set tap_out [get_ports {tap_tdo scan_out[20]}]
set_input_delay {*}$outside -max 16000 $tap_in
set_input_delay {*}$outside -min 0 $tap_in
set_output_delay {*}$outside -max 16000 $tap_out
set_output_delay {*}$outside -min 0 $tap_out

# ASYNCHRONOUS RESETS
# core_rst_n and apb_rst_n only reach their reset synchronizers here, and trst_n clears the TAP controller,
# instruction register and BIST request directly. Each is bounded to well inside a core_clk cycle, and has no hold.
set resets [get_ports {core_rst_n apb_rst_n trst_n}]
set_max_delay 1000 -from $resets  ;# asynchronous reset inputs, bounded instead of timed against a clock
set_false_path -hold -from $resets ;# asynchronous reset inputs have no hold relation to any clock

# CLOCK CROSSINGS
# The three clocks are asynchronous. Single-bit requests and acknowledges cross through two-flop synchronizers,
# and the data buses beside them are held while their request is high. The bound keeps every crossing, bus bits
# included, within one core_clk period, less than the two cycles the synchronizer takes.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]  ;# APB request and held bus
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]  ;# acknowledge, held read data
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]      ;# BIST request from the TAP
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]      ;# BIST done, busy, held fail bits
# Hold has no meaning between unrelated clocks, so it is cut on exactly the bounded crossings.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
