# Clock tree and setup repair

set stage_input $::env(BUILD)/3_3_place.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

# Estimate clock wires on M5, which the trunk and spurs use
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
estimate_parasitics -placement

# Build every clock's tree with LVT buffers
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
    -balance_levels
set_propagated_clock [all_clocks]

# Read the constraints again so that port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
estimate_parasitics -placement
report_clock_min_period
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Legalize the clock buffers, then repair setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_iterations 200
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build/4_1_cts.odb
