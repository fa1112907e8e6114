# Mode SDC for integration

set view_mode $::env(VIEWS_MODE)
set view_corners {slow typical fast}
source $::env(PROJECT_ROOT)/flow/views_load.tcl

# Read the extracted wires so that each port delay names the register
# nearest the mean clock arrival at every corner
foreach corner $view_corners {
    read_spef -corner $corner $views/anatase_ltc_$corner.spef
}
progress "$view_mode parasitics"

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$view_mode.sdc
set_propagated_clock [all_clocks]
progress "$view_mode constraints"

# Write the resolved constraints under a header that marks them generated
set resolved $views/anatase_ltc_$view_mode.resolved
write_sdc -no_timestamp -digits 4 $resolved
set channel [open $resolved]
set body [read $channel]
close $channel
file delete $resolved
set channel [open $views/anatase_ltc_$view_mode.sdc w]
puts $channel "# Anatase-LTC $view_mode mode for integration (ps, fF)"
puts $channel "#"
puts $channel "# Generated from the mode's own constraints on the final layout, with its"
puts $channel "# procedures resolved. Each port delay names the register whose clock arrival"
puts $channel "# was nearest the mean at the slow, typical and fast corners, so the file is"
puts $channel "# written anew with every layout. Change the mode's own constraints instead."
puts -nonewline $channel $body
close $channel
progress "$view_mode written to $views/anatase_ltc_$view_mode.sdc"
