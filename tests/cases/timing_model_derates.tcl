# Written for make test-timing-model: the derates of the project's SDCs, and a cell derate that
# overrides the late cell derate of BUFx2_ASAP7_75t_R.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */BUFx2_ASAP7_75t_R]
