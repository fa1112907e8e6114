# Post-route threshold swap

# A swap between the LVT and SLVT flavours of a cell keeps its footprint and
# its pins, which differ only in the implant layer, so the routed wires stay
# as they are. The routed ECO's own repair moves wires and cost 15.2 ps of
# the setup slack that it left on its estimates (run 15).
set stage_input $::env(BUILD)/5_3_eco.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count $::env(NUM_CORES)

# Read the ECO's extraction, then the constraints on it
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Record every instance
set block [ord::get_db_block]
set original [dict create]
foreach inst [$block getInsts] {
    dict set original [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc report_swap {label} {
    foreach corner {slow fast} {
        puts [format "swap: %-6s %-4s setup %8.1f ps   hold %8.1f ps" $label $corner \
            [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
            [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
    }
    report_tns -digits 1
    flush stdout
}
report_swap before

# Keep the hold cells, which share a footprint with the plain buffers and
# would otherwise be swapped for them
foreach inst [get_cells -quiet -filter "ref_name =~ HB*"] {
    set_dont_touch $inst
}

# Count the routed signal nets
proc unrouted_nets {block} {
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}

# Choose threshold swaps on the failing paths, and nothing else. A swap
# marks the cell's nets for the global router, which stops the session
# (signal 11) unless its incremental mode is open, and in that mode the
# router deletes the detailed wires of the marked nets (11 open nets after
# 6 swaps in run 16). The swaps found here are therefore applied to the ECO
# database in a session of its own, below.
est::set_parasitics_src placement
global_route -start_incremental
repair_timing -setup -setup_margin 5 -sequence vt_swap -match_cell_footprint \
    -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering \
    -skip_buffer_removal -skip_last_gasp -repair_tns 100 -max_iterations 200
report_swap after

# Stop on any change but a threshold swap in place
set swapped 0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $original $name]} {
        error "swap: repair added $name ($master)"
    }
    lassign [dict get $original $name] before x y orient
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        error "swap: repair moved $name"
    }
    if {$master ne $before} {
        if {[regsub {_ASAP7_75t_S?L$} $master {}] ne [regsub {_ASAP7_75t_S?L$} $before {}]} {
            error "swap: repair changed $name from $before to $master, not a threshold flavour"
        }
        incr swapped
    }
    if {![[$inst getMaster] isBlock] && ![string match "TAPCELL*" $master]} {
        incr cells
        if {[string match "*_ASAP7_75t_SL" $master]} {
            incr slvt
        }
    }
}
if {[dict size $original] != [llength [$block getInsts]]} {
    error "swap: repair removed cells"
}

# Apply the swaps to the ECO database without the router, and keep its wires
set swaps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master ne [lindex [dict get $original $name] 0]} {
        lappend swaps $name $master
    }
}
set script $build/5_4_swap_apply.tcl
set channel [open $script w]
puts $channel [join [list \
    [list read_db $stage_input] \
    {set block [ord::get_db_block]} \
    [list proc unrouted_nets {block} [info body unrouted_nets]] \
    {set unrouted_before [unrouted_nets $block]} \
    [list foreach {name master} $swaps {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![$inst swapMaster [[ord::get_db] findMaster $master]]} {
            error "swap: $name could not take $master"
        }
    }] \
    {set unrouted_after [unrouted_nets $block]} \
    {if {$unrouted_after != $unrouted_before} {error "swap: signal nets without wires went from $unrouted_before to $unrouted_after"}} \
    [list set swap_count [expr {[llength $swaps] / 2}]] \
    {puts "swap: $swap_count swaps applied, $unrouted_after signal nets without wires, as before"} \
    [list write_db $build/5_4_swap.odb]] \n]
close $channel
puts [format "swap: %d cells swapped, SLVT %d of %d cells (%.1f%%)" $swapped $slvt $cells [expr {100.0 * $slvt / $cells}]]
exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
