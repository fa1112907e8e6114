# Hold repair

set stage_input $::env(BUILD)/4_1_cts.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair hold at both corners with a margin for routing, keeping setup. The
# receive inputs and the skew left by the tree need about 30,000 buffers, so
# the buffer cap is raised, and a run that still reaches it keeps what it
# has inserted.
if {[catch {repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 40} message]} {
    puts "hold_repair: $message"
}
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build/4_2_hold.odb
