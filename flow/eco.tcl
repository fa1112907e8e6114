# Post-route ECO

# Print the time and memory of the step just ended
set step_start [clock milliseconds]
proc progress {step} {
    global step_start
    set status [read [set channel [open /proc/self/status]]]
    close $channel
    regexp {VmRSS:\s+(\d+)} $status -> resident
    regexp {VmHWM:\s+(\d+)} $status -> peak
    set now [clock milliseconds]
    puts [format "eco: %-34s %8.1f s   memory %5.1f GB   peak %5.1f GB" $step \
        [expr {($now - $step_start) / 1000.0}] [expr {$resident / 1048576.0}] [expr {$peak / 1048576.0}]]
    flush stdout
    set step_start $now
}

# Routed database, both corners
set stage_input $::env(BUILD)/5_2_route.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count $::env(NUM_CORES)

# Extract the routed wires. The platform's rules hold one process corner, so
# slow and fast read the same values.
proc extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
}

# Report slack at each corner, the SRAM inputs and the electrical checks
proc report_eco {label} {
    global mode
    set sram_inputs {}
    foreach inst [get_cells -quiet -filter "ref_name =~ fake*"] {
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] ni {clk wclk rclk}} {
                lappend sram_inputs $pin
            }
        }
    }
    if {[llength $sram_inputs] == 0} {
        error "eco: no SRAM input found"
    }
    foreach corner {slow fast} {
        puts [format "eco: %-6s %-5s %-4s setup %8.1f ps   hold %8.1f ps" $label $mode $corner \
            [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
            [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
        set path [lindex [find_timing_paths -path_delay min -to $sram_inputs -scenes $corner -group_path_count 1] 0]
        puts [format "eco: %-6s %-5s %-4s SRAM input hold %8.1f ps at %s" $label $mode $corner \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }

    # Count slew and capacitance misses. The cells' Liberty sets no fanout
    # limit, and the fanout count crashes OpenSTA once parasitics are read.
    puts [format "eco: %-6s %-5s violations: slew %d  capacitance %d" $label $mode \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    report_check_types -max_slew -max_capacitance -max_fanout
    report_tns -digits 1
    flush stdout
}

# Run lines in an openroad session of their own
proc side_session {name lines} {
    set script $::build/5_3_eco_$name.tcl
    set channel [open $script w]
    puts $channel [join $lines \n]
    close $channel
    exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
}

# Report the shift mode from a database and its parasitics. Repair here
# sees the functional mode alone: with the shift mode's corners added to the
# session, the estimator keeps layer values for two corners only, and repair
# crashes on the others.
proc report_shift {label database spef} {
    side_session shift_$label [list \
        [list set stage_input $database] \
        [list set mode shift] \
        [list source $::env(PROJECT_ROOT)/flow/load.tcl] \
        [list set_thread_count $::env(NUM_CORES)] \
        [list read_spef -corner slow $spef] \
        [list read_spef -corner fast $spef] \
        [list set ::clock_tree_built 1] \
        [list read_sdc $::env(PROJECT_ROOT)/constraints/shift.sdc] \
        {set_propagated_clock [all_clocks]} \
        [list proc report_eco {label} [info body report_eco]] \
        [list report_eco $label]]
}

# Record every instance and the pins of every signal net
set block [ord::get_db_block]
set original_insts [dict create]
foreach inst [$block getInsts] {
    dict set original_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set original_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set original_pins [$net getName] [net_pins $net]
    }
}
progress "load"

# Extract the input database in a session of its own. Extraction rewrites
# the wires that it orders (segments change layer and patches are lost), and
# the detailed router then met thousands of violations, so the database that
# is routed and written here is extracted only after it has been written.
set spef_before $build/5_3_eco_before.spef
side_session extract [list \
    [list read_db $stage_input] \
    [list set_thread_count $::env(NUM_CORES)] \
    [list set ::platform $platform] \
    [list proc extract {spef} [info body extract]] \
    [list extract $spef_before]]
foreach corner {slow fast} {
    read_spef -corner $corner $spef_before
}

# Read the constraints on the extracted wires. The port budgets count from
# the register nearest the mean clock arrival, which the constraints choose
# when they are read. Read before the parasitics, they chose it on wires of
# no length: this stage read +1.1 ps of hold at the fast corner where
# sign-off read -8.1 ps at scan_in[6] (run 14).
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
progress "extraction before"
report_eco before
progress "report before"
report_shift before $stage_input $spef_before
progress "report before, shift mode"

# Repair on the extracted values. Repair estimates only the nets that it
# changes, and every other net keeps its extracted parasitics. The estimate
# is taken from placement: from global routes, rebuilt from the guides of a
# routed database, repair_design stops with RSZ-0074 on the nets it buffers.
est::set_parasitics_src placement
global_route -start_incremental

# Lift the test controls' case analysis while repairing, since repair skips
# nets that hold a constant (scan enable slew, run 14)
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
progress "repair_design"

# Repair setup with a margin: in run 14 the routes of the changed nets took
# 7.5 ps from the slack that repair left on their estimates (+0.6 ps placed,
# -6.9 ps routed)
repair_timing -setup -setup_margin 10 -repair_tns 10 -max_iterations 100
progress "repair_timing -setup"

# Free the LVT delay cells for hold, as at placement. The SRAM inputs need
# 50 ps of hold, which their Liberty views carry.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
if {[catch {repair_timing -hold -hold_margin 5 -setup_margin 0} message]} {
    puts "eco: repair_timing -hold: $message"
}
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
progress "repair_timing -hold"

# Legalize only new and resized cells. Every unchanged cell is locked for the
# placer and set back to PLACED after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $original_insts $name]} {
        continue
    }
    if {[dict get $original_insts $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
unset locked
check_placement -verbose
progress "detailed_placement"

# Count new, removed, resized and moved cells
set changed_insts [dict create]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original_insts $name]} {
        dict set changed_insts $name 1
        incr added
        continue
    }
    lassign [dict get $original_insts $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
        dict set changed_insts $name 1
        incr resized
    } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        dict set changed_insts $name 1
        incr moved
    }
}
set removed 0
dict for {name record} $original_insts {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved"

# Keep the routed database as it is when repair changed nothing, since any
# detailed route of this block reworks every net
if {$added + $removed + $resized + $moved == 0} {
    puts "eco: no cell changed, the routed database is kept"
    write_db $build/5_3_eco.odb
    exit
}

# Report the repaired netlist before routing, on the estimates of the changed nets
report_eco placed
progress "report placed"

# Destroy the wires of every net whose pins changed or moved
proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        return 1
    }
    return 0
}
set changed_nets 0
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $original_pins $name] || [dict get $original_pins $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        incr changed_nets
        incr destroyed [destroy_wire $net]
    }
}
puts "eco: nets changed $changed_nets, wires destroyed $destroyed"
progress "wire removal"

global_route -end_incremental -congestion_report_file $build/5_3_eco_congestion.rpt
progress "global_route -end_incremental"

# Route on the existing wires. The router still assigns tracks to every net
# and reworks the whole block in its first passes: on this block, pin access
# took 24 minutes at 4 threads, and its first pass had reached 10% after
# 9 minutes at 26 GB. A net that was not touched can lose the access point of
# its pin next to a new cell, and the router then stops with DRT-1231. Those
# nets lose their wires too and the route is run again.
set_routing_layers -signal M2-M7 -clock M4-M7
set end_iteration 29
if {[info exists ::env(DRT_END_ITER)]} {
    set end_iteration $::env(DRT_END_ITER)
}
for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set route_log $build/5_3_eco_route_$attempt.log
    utl::teeFileBegin $route_log
    set failed [catch {detailed_route -output_drc $build/5_3_eco_drc.rpt -droute_end_iter $end_iteration -verbose 1} message]
    utl::teeFileEnd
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
        error "eco: detailed_route failed ($message), and no DRT-1231 net was found in $route_log"
    }
    if {$attempt == 3} {
        error "eco: detailed_route failed ($message) in three attempts"
    }
    set cleared 0
    foreach net $nets {
        incr cleared [destroy_wire $net]
    }
    puts "eco: detailed_route stopped ($message), $cleared wires of [llength $nets] nets destroyed for attempt [expr {$attempt + 1}]"
    progress "detailed_route attempt $attempt"
}
progress "detailed_route"

# Stop on a route that the router left with violations. In run 14 the
# scan enable buffers added here left 2,078 that no pass removed.
set channel [open $build/5_3_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
if {$violations > 0} {
    error "eco: detailed_route left $violations violations ($build/5_3_eco_drc.rpt)"
}

global_connect
write_db $build/5_3_eco.odb
progress "write_db"

# Extract and report the new database in both modes
extract $build/5_3_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_eco.spef
}
progress "extraction after"
report_eco after
report_shift after $build/5_3_eco.odb $build/5_3_eco.spef
progress "report after"
