# Post-route hold repair

# The last stage that changes cells. Its input is the threshold swap's
# database, whose wires are the ECO route's, with the extraction of those
# wires, which the swap leaves as they are. The ECO stage repairs hold on
# the estimates of the nets that it changes, and its whole route then moves
# every wire, which can take more than that repair's margin from a path
# (20.9 ps at a register that the port register step moved, run 24). Here
# hold is repaired on the extracted wires, at the three corners that
# sign-off judges, with setup kept. The new cells are legalized alone and
# the wires of the nets whose pins changed are removed; flow/eco_hold_route.py
# routes those nets with every other wire held. With no endpoint under the
# margin, the database goes on as it is.
source $::env(PROJECT_ROOT)/flow/eco_common.tcl
source $::env(PROJECT_ROOT)/flow/eco_hold_common.tcl
set stage_input $::env(BUILD)/5_4_swap.odb
set corners {slow typical fast}
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count $::env(NUM_CORES)
foreach stale {5_5_hold_placed.odb 5_5_hold_unchanged 5_5_hold.odb 5_5_hold.spef} {
    file delete -force $build/$stale
}
foreach corner $corners {
    read_spef -corner $corner $build/5_3_eco.spef
}
# Read after the parasitics, since the port budgets count from the register
# nearest the mean clock arrival, which the constraints choose when read
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
progress "load"

# Hold margin at every corner (ps), for the route that follows
set hold_margin 4.0
# Setup that a hold cell may leave on its path (ps)
set setup_margin 5.0

report_corners before
report_endpoints before
progress "report before"

# Record every instance and the pins of every signal net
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

# Repair on the extracted wires; only the nets that the repair changes are
# estimated, from placement, as in the ECO stage
est::set_parasitics_src placement
global_route -start_incremental
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin} message]} {
    puts "eco_hold: repair_timing -hold: $message"
}
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
progress "repair_timing -hold"

# Legalize only the new and resized cells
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

# Count and list the changed cells
set changed_insts [dict create]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $original_insts $name]} {
        dict set changed_insts $name 1
        incr added
        puts "eco_hold: added $name ($master)"
        continue
    }
    lassign [dict get $original_insts $name] before x y orient
    if {$master ne $before} {
        dict set changed_insts $name 1
        incr resized
        puts "eco_hold: resized $name from $before to $master"
    } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        dict set changed_insts $name 1
        incr moved
        puts "eco_hold: moved $name"
    }
}
set removed 0
dict for {name record} $original_insts {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "eco_hold: cells added $added, removed $removed, resized $resized, moved $moved"
report_corners placed
report_endpoints placed
progress "report placed"

if {[dict size $changed_insts] == 0 && $removed == 0} {
    global_route -end_incremental
    puts "eco_hold: no endpoint needed repair; the database goes on unchanged"
    write_db $build/5_5_hold_placed.odb
    set channel [open $build/5_5_hold_unchanged w]
    close $channel
    progress "write_db"
    return
}
file delete -force $build/5_5_hold_unchanged

# Remove the wires of every net whose pins changed or moved, and close the
# global router's incremental mode, which repair needs open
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
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
        puts "eco_hold: net $name changed"
    }
}
puts "eco_hold: nets changed $changed_nets, wires removed $destroyed"
global_route -end_incremental -congestion_report_file $build/5_5_hold_congestion.rpt
progress "global_route -end_incremental"
write_db $build/5_5_hold_placed.odb
progress "write_db"
