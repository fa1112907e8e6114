# Detailed route

set stage_input $::env(BUILD)/5_1_grt.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count $::env(NUM_CORES)

# The guides come from the global-route stage. FIRST_ROUTE_END_ITER is the
# index of the last pass, counted from 0 (0 by default). These wires serve
# only the extraction of the post-route ECO (flow/eco.tcl), whose route
# (flow/eco_route.tcl) removes every signal wire and routes the block again
# to no violation. Run 09 measured pass 0 at 34 minutes (55,082 violations)
# and pass 1 at 54 minutes (9,455), at 12 threads; the whole route of run
# 20 took 78 minutes to reach none. A pass-0 route has every net's wires on
# their layers, with shorts and spacing faults left open.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/5_2_route_drc.rpt \
    -droute_end_iter $::env(FIRST_ROUTE_END_ITER) -verbose 1

write_db $build/5_2_route.odb
