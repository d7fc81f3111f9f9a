# Written for make test-timing-model: a derate with neither -early nor -late.
set_timing_derate 1.05
