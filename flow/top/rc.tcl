source $kit_dir/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the grid analysis (PSM-0021). 0.01 ohm/um at the 40 nm
# minimum width is 0.4 ohm a square, the value sign-off uses for both.
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1.47e-1

# EXTRACTED WIRE CAPACITANCE
# Fitted per layer to the extracted capacitance of 6,385 routed nets of the top, against their routed
# length on each layer (run record Fourth full pass). The kit's values put 10% more on the same
# wires, and up to 38% more on M3, M5 and M7, so the trunk's regions came up to 50 ps off their
# target once routed. The resistances (kohm/um) are the kit's, which match the extraction rules.
set rc_layers {
  M2 4.62311E-02 0.171
  M3 3.63251E-02 0.112
  M4 2.03083E-02 0.195
  M5 1.93005E-02 0.125
  M6 1.18619E-02 0.190
  M7 1.25311E-02 0.133
}
foreach {layer resistance capacitance} $rc_layers {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  set rc_resistance($layer) $resistance
  set rc_capacitance($layer) $capacitance
}

# TEST PORTS FREED
# The stages that free test_mode see apb_rst_n reach apb_pready through the bypass of its synchronizer,
# under the func SDC's 1 ns reset bound and 4 ns output budget. That path exists only in shift, whose SDC
# bounds it to 5 ns, so it is cut here. Left in, its -3.2 ns took the setup repair at global route.
set_false_path -from [get_ports apb_rst_n] -to [get_ports apb_pready]
