# Detailed route

set stage_input $::env(BUILD)/5_1_grt.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count $::env(NUM_CORES)

# The guides come from the global-route stage. DRT_END_ITER is the index of
# the last pass, counted from 0; the router stops sooner once no violation
# is left. Run 09 measured pass 0 at 34 minutes (55,082 violations) and
# pass 1 at 54 minutes (9,455), at 12 threads and about 47 GB, the machine's
# memory; the later passes rework only the windows around violations.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/5_2_route_drc.rpt \
    -droute_end_iter $::env(DRT_END_ITER) -verbose 1

write_db $build/5_2_route.odb
