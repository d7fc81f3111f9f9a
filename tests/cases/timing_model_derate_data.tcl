# Written for make test-timing-model: a derate on data paths only, which a model cannot carry.
set_timing_derate -late -data 1.05
