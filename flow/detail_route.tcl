# Detailed route

set stage_input $::env(BUILD)/5_1_grt.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count $::env(NUM_CORES)

# Global route again for the guides. With 0.25 on every layer the global
# router loaded M2 to 47% and M7 to 4% (run 08), and the detailed router
# then met 72,746 violations after its first pass, most where the cells'
# pins crowd M2 and M3. Less capacity there moves the long wires up. The
# timing repair of the global-route stage is kept; only the guides change.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.25
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build/5_2_route_congestion.rpt

detailed_route -output_drc $build/5_2_route_drc.rpt -droute_end_iter 30 -verbose 1

write_db $build/5_2_route.odb
