# Detailed route

set stage_input $::env(BUILD)/5_1_grt.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count $::env(NUM_CORES)

# The guides come from the global-route stage. DRT_END_ITER is the index of
# the last pass, counted from 0, and is 1 for now: at 55,082 violations
# after the first pass each later pass takes 40 to 55 minutes at 12 threads
# and 47 GB (run 09), so the whole layout is signed off after two passes and
# its misses listed while the violation count is brought down.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/5_2_route_drc.rpt \
    -droute_end_iter $::env(DRT_END_ITER) -verbose 1

write_db $build/5_2_route.odb
