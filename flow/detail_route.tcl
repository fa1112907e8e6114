# Detailed route

set stage_input $::env(BUILD)/5_1_grt.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count $::env(NUM_CORES)

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

write_db $build/5_2_route.odb
