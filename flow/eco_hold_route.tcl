# Post-route hold repair: route of the changed nets

# The nets that flow/eco_hold.tcl changed have global routes and no wires;
# every other net keeps its wires. The router keeps those wires, computes
# access points only for pins without a wire, and reworks the regions where
# it finds violations. A routed net that it has to rip up there can have a
# pin without an access point, and the router then stops with DRT-1231 (the
# ECO route on kept wires of an earlier flow met it on scan enable pins of
# untouched flops). Such a net loses its wires too and the route runs again,
# up to three attempts.
source $::env(PROJECT_ROOT)/flow/eco_common.tcl
set stage_input $::env(BUILD)/5_5_hold_placed.odb
if {![file exists $stage_input]} {
    error "eco_hold_route: $stage_input is missing (flow/eco_hold.tcl writes it)"
}
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
progress "load"

if {[file exists $build/5_5_hold_unchanged]} {
    puts "eco_hold_route: no cell changed; nothing to route"
    write_db $build/5_5_hold.odb
    progress "write_db"
    return
}

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "eco_hold_route: $unrouted signal nets to route"

set_routing_layers -signal M2-M7 -clock M4-M7
for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set route_log $build/5_5_hold_route_$attempt.log
    utl::teeFileBegin $route_log
    set failed [catch {detailed_route -output_drc $build/5_5_hold_drc.rpt \
        -droute_end_iter $::env(DRT_END_ITER) -verbose 1} message]
    utl::teeFileEnd
    progress "detailed_route attempt $attempt"
    if {!$failed} {
        break
    }
    set channel [open $route_log]
    set lines [split [read $channel] \n]
    close $channel
    set nets {}
    foreach line [lsearch -all -inline $lines *DRT-1231*] {
        foreach word [regexp -all -inline {[^\s(){},:;'"]+} $line] {
            set net [$block findNet $word]
            set iterm [$block findITerm $word]
            set inst [$block findInst $word]
            if {$net ne "NULL"} {
                lappend nets $net
            } elseif {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            } elseif {$inst ne "NULL"} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                        lappend nets [$iterm getNet]
                    }
                }
            }
        }
    }
    set nets [lsort -unique $nets]
    if {[llength $nets] == 0} {
        error "eco_hold_route: detailed_route failed ($message), and no DRT-1231 net was found in $route_log"
    }
    if {$attempt == 3} {
        error "eco_hold_route: detailed_route failed ($message) in three attempts"
    }
    set cleared 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "eco_hold_route: detailed_route stopped ($message), wires of $cleared of [llength $nets] nets removed for attempt [expr {$attempt + 1}]"
}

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
