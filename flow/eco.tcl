# Post-route ECO repair

# The database that this stage hands to flow/eco_route.tcl is
# 5_3_eco_placed.odb: the repaired cells, legalized, with the global routes
# of the changed nets. The input is the route stage's first pass, whose
# wires give the extraction; flow/eco_route.tcl routes every net again.
source $::env(PROJECT_ROOT)/flow/eco_common.tcl

# Routed database, both corners
set stage_input $::env(BUILD)/5_2_route.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count $::env(NUM_CORES)
foreach stale {5_3_eco_placed.odb 5_3_eco.odb 5_3_eco.spef} {
    file delete -force $build/$stale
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

# Bring the clock of each register on a port path near the mean arrival,
# from which the port budgets count (flow/eco_port_clock.tcl chooses, in a
# session at the slow corner alone). Hold and setup repair follow, on the
# moved clocks.
set moves_file $build/5_3_eco_port_clock.txt
side_session port_clock [list \
    [list set stage_input $stage_input] \
    [list set spef $spef_before] \
    [list set moves $moves_file] \
    [list source $::env(PROJECT_ROOT)/flow/eco_port_clock.tcl]]
set channel [open $moves_file]
set port_clock_moves 0
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    lassign $line register net_name
    set inst [$block findInst $register]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco: port clock move names no cell or net: $line"
    }
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $net
    incr port_clock_moves
}
close $channel
puts "eco: port registers moved to another clock net: $port_clock_moves"
progress "port register clocks"

# Lift the test controls' case analysis while repairing, since repair skips
# nets that hold a constant (scan enable slew, run 14)
unset_case_analysis [get_ports {scan_en scan_mode}]
# The margin, as at placement, after the tree and at global route, leaves
# room on the estimates of the nets that this repair buffers: in run 22 a
# net of the rule region that it repaired came out of the whole route at
# 330 ps
repair_design -slew_margin 20 -cap_margin 20

# repair_design sizes its repeaters on the placement estimate of each net,
# so it leaves the nets whose routed wires load a weak driver more than the
# estimate says: flop outputs that drive a scan input and distant logic
# (375 ps against 320 after repair_design in run 21, and 20 pins over at
# sign-off). Each net that reaches 85% of the limit on the extracted
# wires gets a buffer beside its driver, so that the driver sees a short
# stub; where a buffer drives it already, a weak one is made stronger, and
# a strong one hands its far loads to a buffer of their own. The margin
# covers the whole route that follows, which moved single pins from under
# 300 ps to 323 ps in run 21.
# The constraints set no slew limit of their own, so the cells' Liberty
# limit (320 ps) binds; a design limit, once set, can only be raised again,
# so it is set far above that afterwards.
set slew_fraction 0.85
set_max_transition [expr {320.0 * $slew_fraction}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set_max_transition 1e6 [current_design]
set slew_nets [dict create]
set slew_lines 0
foreach line [split $slew_report \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
        incr slew_lines
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            # an output port's load, which no cell limit covers
            continue
        }
        dict set slew_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
}
if {$slew_lines == 0} {
    error "eco: the slew report at [expr {round($slew_fraction * 100)}]% of the limit lists no pin; its format may have changed"
}
set slew_buffers 0
set slew_resized 0
set slew_split 0
set slew_far_distance 10.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach net_name [dict keys $slew_nets] {
    set driver [lindex [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"] 0]
    if {$driver eq ""} {
        puts "eco: slew net $net_name is driven by a port; left to repair_design"
        continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match "BUF*" $master]} {
        # A buffer already drives the net: a weak one becomes a BUFx4f of
        # its threshold voltage
        if {[regexp {^BUFx(2|3)_ASAP7_75t_(\w+)$} $master -> size vt]} {
            replace_cell $cell BUFx4f_ASAP7_75t_$vt
            incr slew_resized
            continue
        }
        # A strong buffer whose loads sit far from it: its wire, not its
        # drive, sets the slew (a BUFx6f 20 um from 27 of its 28 loads
        # left them at 336 ps after the route of run 23). The far loads
        # get a buffer of their own at their centroid, so that the long
        # wire carries one load.
        lassign [[sta::sta_to_db_inst $cell] getLocation] x y
        set far_pins {}
        set far_x 0.0
        set far_y 0.0
        foreach load [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] lx ly
            if {abs($lx - $x) + abs($ly - $y) > $slew_far_distance * $dbu} {
                lappend far_pins $load
                set far_x [expr {$far_x + $lx}]
                set far_y [expr {$far_y + $ly}]
            }
        }
        if {[llength $far_pins] == 0} {
            puts "eco: slew net $net_name is driven by $master with every load within $slew_far_distance um; it stays"
            continue
        }
        set count [llength $far_pins]
        insert_buffer -net $net_name -load_pins $far_pins -buffer_cell BUFx4f_ASAP7_75t_L \
            -location [list [expr {$far_x / $count / $dbu}] [expr {$far_y / $count / $dbu}]] -buffer_name eco_slew_far_
        puts "eco: slew net $net_name is driven by $master; $count loads over $slew_far_distance um away get a buffer at their centroid"
        incr slew_split
        continue
    }
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    insert_buffer -net $net_name -buffer_cell BUFx4f_ASAP7_75t_L \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_slew_
    incr slew_buffers
}
puts "eco: nets at [expr {round($slew_fraction * 100)}]% of the slew limit on extracted wires: [dict size $slew_nets], buffered beside the driver: $slew_buffers, driving buffers made stronger: $slew_resized, far loads of a strong buffer split off: $slew_split"

# Register clock pins. Sign-off holds every register clock pin within 60 ps
# of slew at the typical corner. In run 23 the first stage of a read
# pointer synchronizer in lane group B1 sat 95 um from the leaf buffer of
# its receive clock tree, whose other loads stand within 20 um of it, and
# read 71.2 ps there (53.5 ps in run 21, on another route of the same
# tree); on the pass-0 extraction it read 76.0 ps at the slow corner, and
# no other register clock pin read over 56.5 ps. A register clock pin over
# 60 ps at the slow corner (the typical corner reads lower) gets a clock
# buffer at the centroid of the leaf net's loads that stand over 30 um from
# the leaf buffer, so that the long wire carries one load. Hold repair
# follows, on the new arrivals.
set clock_slew_limit 60.0
set clock_far_distance 30.0
set clock_nets [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_slew_limit} {
        dict set clock_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
}
set clock_split 0
foreach net_name [dict keys $clock_nets] {
    set driver [lindex [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"] 0]
    if {$driver eq ""} {
        puts "eco: clock slew net $net_name is driven by a port; it stays"
        continue
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
    set far_pins {}
    set far_x 0.0
    set far_y 0.0
    foreach load [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] lx ly
        if {abs($lx - $x) + abs($ly - $y) > $clock_far_distance * $dbu} {
            lappend far_pins $load
            set far_x [expr {$far_x + $lx}]
            set far_y [expr {$far_y + $ly}]
        }
    }
    if {[llength $far_pins] == 0} {
        puts "eco: clock slew net $net_name has every load within $clock_far_distance um of its driver; it stays"
        continue
    }
    set count [llength $far_pins]
    insert_buffer -net $net_name -load_pins $far_pins -buffer_cell BUFx6f_ASAP7_75t_SL \
        -location [list [expr {$far_x / $count / $dbu}] [expr {$far_y / $count / $dbu}]] -buffer_name eco_clock_far_
    puts "eco: clock slew net $net_name: $count loads over $clock_far_distance um from its driver get a clock buffer at their centroid"
    incr clock_split
}
puts "eco: register clock pins over $clock_slew_limit ps on extracted wires lie on [dict size $clock_nets] nets, far loads split off on $clock_split"
set_case_analysis 0 [get_ports {scan_en scan_mode}]
progress "repair_design"

# Repair setup with a margin: in run 14 the routes of the changed nets took
# 7.5 ps from the slack that repair left on their estimates (+0.6 ps placed,
# -6.9 ps routed)
repair_timing -setup -setup_margin 10 -repair_tns 10 -max_iterations 100
progress "repair_timing -setup"

# Free the LVT delay cells for hold, as at placement. The SRAM inputs need
# 50 ps of hold, which their Liberty views carry. The margin covers the
# route that follows: in run 20 the worst fast hold went from +5.0 ps on
# the estimates to -4.2 ps routed (two scan paths), so 5 ps was too little.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
if {[catch {repair_timing -hold -hold_margin 12 -setup_margin 0} message]} {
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

# Report the repaired netlist before routing, on the estimates of the changed nets
report_eco placed
progress "report placed"

# Count the nets whose pins changed or moved
set changed_nets 0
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
    incr changed_nets $changed
}
puts "eco: nets changed $changed_nets"

# Global routes for the changed nets; every other net keeps its guides. The
# detailed route runs in flow/eco_route.tcl, in a session of its own.
global_route -end_incremental -congestion_report_file $build/5_3_eco_congestion.rpt
progress "global_route -end_incremental"
write_db $build/5_3_eco_placed.odb
progress "write_db"
