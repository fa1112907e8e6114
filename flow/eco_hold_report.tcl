# Post-route hold repair: extraction and report

# Extracts the routed hold repair and reports both modes at the three
# corners that sign-off judges, each mode in a session of its own, since
# constraints read in one session add up (flow/hold_repair.tcl).
source $::env(PROJECT_ROOT)/flow/eco_common.tcl
source $::env(PROJECT_ROOT)/flow/eco_hold_common.tcl
set stage_input $::env(BUILD)/5_5_hold.odb
set corners {slow typical fast}
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set hold_margin 0.0
progress "load"

extract $build/5_5_hold.spef
foreach corner $corners {
    read_spef -corner $corner $build/5_5_hold.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
progress "extraction"
report_corners after
report_endpoints after
puts [format "eco_hold: after   %-5s violations: slew %d  capacitance %d" $mode \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
progress "report"

hold_session shift [list \
    [list set stage_input $stage_input] \
    [list set mode shift] \
    [list set corners $corners] \
    [list source $::env(PROJECT_ROOT)/flow/eco_common.tcl] \
    [list source $::env(PROJECT_ROOT)/flow/eco_hold_common.tcl] \
    [list source $::env(PROJECT_ROOT)/flow/load.tcl] \
    [list set_thread_count $::env(NUM_CORES)] \
    {set block [ord::get_db_block]} \
    {set hold_margin 0.0} \
    {foreach corner $corners {read_spef -corner $corner $build/5_5_hold.spef}} \
    {set ::clock_tree_built 1} \
    [list read_sdc $::env(PROJECT_ROOT)/constraints/shift.sdc] \
    {set_propagated_clock [all_clocks]} \
    {report_corners after} \
    {report_endpoints after}]
progress "report, shift mode"
