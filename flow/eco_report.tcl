# Post-route ECO report

# Reports both modes on the ECO's extraction (flow/eco_extract.tcl), and the
# port register clocks after its route. Run by make eco-report; the layout's
# build does not need it.
source $::env(PROJECT_ROOT)/flow/eco_common.tcl
set stage_input $::env(BUILD)/5_3_eco.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count $::env(NUM_CORES)
progress "load"

# Read the constraints on the extracted wires and report both modes
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
progress "parasitics"
report_eco after
report_shift after $build/5_3_eco.odb $build/5_3_eco.spef
progress "report after"

# Port register clocks after the route: the same choice as in flow/eco.tcl,
# listed in a file of its own and not applied
side_session port_clock_after [list \
    [list set stage_input $build/5_3_eco.odb] \
    [list set spef $build/5_3_eco.spef] \
    [list set moves $build/5_3_eco_port_clock_after.txt] \
    [list source $::env(PROJECT_ROOT)/flow/eco_port_clock.tcl]]
progress "port register clocks after"
