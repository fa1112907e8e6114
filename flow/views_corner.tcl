# Timing model and parasitics of one corner

# Load only this corner's libraries. With several corners in one session,
# every corner's model gets the slow clock-to-output.
set view_corner $::env(VIEWS_CORNER)
set view_corners [list $view_corner]
source $::env(PROJECT_ROOT)/flow/views_load.tcl

# Extract the routed wires. The platform's rules hold one process corner, so
# every corner reads the same values.
define_process_corner -ext_model_index 0 $view_corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/anatase_ltc_$view_corner.spef
progress "$view_corner extraction"

# Read the parasitics back, since the timer does not see the extraction itself
read_spef $views/anatase_ltc_$view_corner.spef
progress "$view_corner parasitics"

# Write the model against the built tree
set ::clock_tree_built 1
read_sdc $views/anatase_ltc_func_model.sdc
set_propagated_clock [all_clocks]
progress "$view_corner constraints"
write_timing_model -library_name anatase_ltc_$view_corner -cell_name anatase_ltc $views/anatase_ltc_$view_corner.lib
progress "$view_corner timing model"
