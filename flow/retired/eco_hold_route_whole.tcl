# Post-route hold repair: whole route (not part of the build)

# The hold repair stage's route of run 25, which runs as flow/eco_hold_route.tcl
# at commit d54e2d9. The build routes only the changed nets instead
# (flow/eco_hold_route.py).
# Every signal net is routed again from its global route, as in the ECO's
# route (flow/eco_route.tcl), with the same layers, passes and thread count.
# Only the changed nets have new global routes; every other net keeps the
# guides from which the ECO's route was made, so the router repeats that
# route away from the new cells.
#
# A route on the kept wires does not serve here. The router's own check
# (drt::check_drc) reads 2,511 violations on the ECO's routed wires once they
# are read back from the database (end-of-line keep-outs, spacing, corner
# spacing and width, over the whole die, on a layout that passes sign-off's
# DRC), and the router sets out to repair them. It finds access points only
# for the pins of nets without wires, so a routed net that it rips up can
# stop it with DRT-1231 (a pin without an access point). On run 24's layout
# with four hold cells, the first two attempts stopped so at scan enable
# pins far from the new cells, the second after the first one's net had lost
# its wires, and the router's count of violations grew from attempt to
# attempt.
source $::env(PROJECT_ROOT)/flow/eco_common.tcl
set stage_input $::env(BUILD)/5_5_hold_placed.odb
if {![file exists $stage_input]} {
    error "eco_hold_route: $stage_input is missing (flow/eco_hold.tcl writes it)"
}
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
file delete -force $build/5_5_hold.odb
progress "load"

if {[file exists $build/5_5_hold_unchanged]} {
    puts "eco_hold_route: no cell changed; nothing to route"
    write_db $build/5_5_hold.odb
    progress "write_db"
    return
}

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
puts "eco_hold_route: wires of $destroyed signal nets removed"
progress "wire removal"

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/5_5_hold_drc.rpt \
    -droute_end_iter $::env(DRT_END_ITER) -verbose 1
progress "detailed_route"

# Stop on a route that the router left with violations
set channel [open $build/5_5_hold_drc.rpt]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
if {$violations > 0} {
    error "eco_hold_route: detailed_route left $violations violations ($build/5_5_hold_drc.rpt)"
}
global_connect
write_db $build/5_5_hold.odb
progress "write_db"
