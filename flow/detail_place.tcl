# Repair and detailed placement

set stage_input $::env(BUILD)/3_2_stitch.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Port buffers, electrical repair, then setup at the slow corner. The scan
# enables are constant in both modes, which hides them from buffer_ports and
# their fanout of about 30,000 pins from repair, so their case analysis is
# lifted while the nets are buffered.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_L
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_iterations 300 -verbose

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $build/3_3_place.odb
