# Post-route ECO extraction

# Extracts the ECO's routed wires for the threshold swap and the hold repair
# that follow. The reports of the result are a target of their own
# (flow/eco_report.tcl, make eco-report), outside the build of the layout.
source $::env(PROJECT_ROOT)/flow/eco_common.tcl
set stage_input $::env(BUILD)/5_3_eco.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count $::env(NUM_CORES)
file delete -force $build/5_3_eco.spef
progress "load"

extract $build/5_3_eco.spef
progress "extraction"
