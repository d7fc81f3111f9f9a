# Written for make test-timing-model: a net derate named by library cells.
set_timing_derate -late -net_delay 1.05 [get_lib_cells */BUFx2_ASAP7_75t_R]
