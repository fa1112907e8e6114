# Detailed route

set stage_input $::env(BUILD)/5_1_grt.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count $::env(NUM_CORES)

# The guides come from the global-route stage. The number of passes is
# capped (DRT_END_ITER): the first pass alone ran over an hour at 12 threads
# (run 08), and a capped run that leaves violations is written and listed
# rather than lost.
detailed_route -output_drc $build/5_2_route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter $::env(DRT_END_ITER) -verbose 1

write_db $build/5_2_route.odb
