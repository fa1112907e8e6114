# Global placement

set stage_input $::env(BUILD)/2_3_scan.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

# Drop the synthesis buffers; repair puts back what the placement needs
remove_buffers

# Place the cells once without pins, then the pins against them
set density 0.60
global_placement -skip_io -density $density
set pin_options {}
source $::env(PROJECT_ROOT)/flow/pins.tcl

# Place again, driven by timing and congestion
global_placement -timing_driven -routability_driven -density $density

write_db $build/3_1_gpl.odb
