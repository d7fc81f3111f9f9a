# Written for make test-timing-model: a derate on a whole library, not on its cells.
set_timing_derate -late -cell_delay 1.05 [get_libs *]
