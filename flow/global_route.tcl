# Global route

set stage_input $::env(BUILD)/4_2_hold.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Route signals on M2 to M7 and clocks on M4 to M7. With 0.25 on every
# layer the global router loaded M2 to 47% and M7 to 4% (run 08), and the
# detailed router then met 72,746 violations after its first pass, most
# where the cells' pins crowd M2 and M3. Less capacity there moves the long
# wires up, where M5 to M7 had room (28%, 34% and 8% with 0.5 and 0.4 on M2
# and M3, no overflow). The guides that the timing and antenna repair see
# here are the ones that detailed routing follows.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build/5_1_grt_congestion.rpt

# Timing on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair slew, setup and functional hold on the routed estimate, then route
# the touched nets again. The routed wires moved hold by up to 40 ps from
# the placement estimate (run 13). Legalizing the repaired cells cost 33 ps
# of setup in run 13, so a second round repairs setup once more. Buffer
# removal stays off: in run 24 the incremental router's edge usage wrapped
# below zero (GRT-0228, usage 65535) at the first update of the setup
# repair, whose first move type removes buffers and with them their nets.
foreach round {1 2} {
    global_route -start_incremental
    if {$round == 1} {
        unset_case_analysis [get_ports {scan_en scan_mode}]
        repair_design -slew_margin 20 -cap_margin 20
        set_case_analysis 0 [get_ports {scan_en scan_mode}]
    }
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 300 -skip_buffer_removal
    if {$round == 1} {
        unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
        repair_timing -hold -hold_margin 5 -setup_margin 0
        set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/5_1_grt_incremental.rpt
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# Antenna check and repair
repair_antennas -iterations 5 -ratio_margin 30
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build/5_1_grt.odb
