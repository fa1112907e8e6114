# Repair and detailed placement

set stage_input $::env(BUILD)/3_2_stitch.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Electrical repair, then setup at the slow corner
repair_design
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
