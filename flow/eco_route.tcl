# Post-route ECO route

# Extract and report in flow/eco_report.tcl, in a new session, since the
# router's session keeps about 42 GB after the route (run 20)
source $::env(PROJECT_ROOT)/flow/eco_common.tcl
set stage_input $::env(BUILD)/5_3_eco_placed.odb
if {![file exists $stage_input]} {
    error "eco_route: $stage_input is missing (flow/eco.tcl writes it)"
}
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
progress "load"

# Route every signal net again from its global route. Routing on the kept
# wires failed twice: on run 17's layout the router stopped with DRT-1231 (a
# pin without an access point) at the scan enable pins of untouched flops,
# twice, and its third attempt in the same session ended with 1,923
# violations (runs 17 and 19). On this block the router reworks every net
# in its first pass even with the wires kept (48 minutes in run 16's ECO
# against 64 to 76 for the whole route), and the kept wires did not hold
# the repaired timing either (+10.3 ps on estimates, -22.1 ps routed, run
# 16). A whole route from the guides is the route stage's own procedure,
# and the route stage itself ends after its first pass (flow/detail_route.tcl).
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco_route: wires of $destroyed signal nets removed"
progress "wire removal"

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/5_3_eco_drc.rpt \
    -droute_end_iter $::env(DRT_END_ITER) -verbose 1
progress "detailed_route"

# Stop on a route that the router left with violations
set channel [open $build/5_3_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
if {$violations > 0} {
    error "eco_route: detailed_route left $violations violations ($build/5_3_eco_drc.rpt)"
}
global_connect
write_db $build/5_3_eco.odb
progress "write_db"
