source flow/common/kit.tcl
set_thread_count $::env(NUM_THREADS)
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
read_db $out_dir/7_grt.odb

# FILL
# Decaps and fillers go in ahead of detailed routing, so that the router sees their M1.
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# DETAILED ROUTE
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_end_iter 64 \
  -output_drc $reports/drt_violations.rpt -verbose 1

global_connect
check_placement -verbose

write_db $out_dir/8_route.odb
