# Fill and final views

set stage_input $::env(BUILD)/5_5_hold.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

# Fill the empty sites with plain fillers, since decap cells placed after
# routing can break spacing to the wires over them
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/6_final.v
