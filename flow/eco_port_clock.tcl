# Port register clock balance

# Run by flow/eco.tcl in a session of its own, on the routed database and
# its extraction ($stage_input, $spef), at the slow corner alone: a pin's
# arrival in a session with several corners is the worst over all of them.
# It writes $moves, one line for each register whose clock pin moves to
# another net of its own buffered subtree:
#     register net latency_before_ps latency_after_estimate_ps
#
# The port budgets of the constraints count from the mean core_clk arrival,
# so a register on a port path must be clocked near that mean; sign-off
# holds each within 5% of the period. The chain ends of scan and the event
# output registers sit in late leaves of lane group B0, the rule region
# and the event region (46.2 ps from the mean in run 21). A register here
# moves only between nets that the same clock gate (or the same trunk)
# drives through buffers alone, so its clock is the same signal, gated the
# same way, with a different number of buffers ahead of it.
set corners {slow}
source $::env(PROJECT_ROOT)/flow/load.tcl
set_thread_count $::env(NUM_CORES)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
# The SDC asks for the mean clock arrival, and the timer keeps each net's
# reduced model from then on: read the parasitics again after it
read_spef $spef

set clock core_clk
set period [get_property [get_clocks $clock] period]
# Move registers further than this from the mean (half of sign-off's 5%),
# to the net that brings them nearest to it, if that gains at least 5 ps
# (times in ps, as in the SDC)
set target [expr {0.025 * $period}]
# Largest distance from a register to the driver of its new net (um)
set radius 50.0

proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "eco_port_clock: [get_full_name $pin] has no arrival ($early, $late)"
    }
    return [expr {($early + $late) / 2.0}]
}
proc is_buffer {inst} {
    return [string match "BUF*" [get_property $inst ref_name]]
}
proc driver_of {net} {
    return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}

# Mean arrival over every register and SRAM clock pin of the clock
set sum 0.0
set count 0
foreach inst [get_cells -hierarchical *] {
    if {[string match "ICG*" [get_property $inst ref_name]]} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst -filter "is_clock == 1"] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq $clock} {
            set sum [expr {$sum + [latency $pin]}]
            incr count
        }
    }
}
if {$count == 0} {
    error "eco_port_clock: no $clock clock pins"
}
set mean [expr {$sum / $count}]

# Registers on port paths: endpoints of paths from the data inputs, and
# startpoints of paths to the outputs
set clock_ports {}
foreach clk [all_clocks] {
    foreach source [get_property $clk sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}
set registers [dict create]
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[get_cells -quiet -of_objects $end] ne ""} {
        dict set registers [get_full_name [get_cells -of_objects $end]] 1
    }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 100000] {
    set start [get_property $path startpoint]
    if {[get_cells -quiet -of_objects $start] ne ""} {
        dict set registers [get_full_name [get_cells -of_objects $start]] 1
    }
}

set block [ord::get_db_block]
proc location {cell} {
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set channel [open $moves w]
set port_registers 0
set worst_before 0.0
set worst_after 0.0
foreach name [dict keys $registers] {
    set inst [get_cells $name]
    if {[string match "ICG*" [get_property $inst ref_name]]} {
        continue
    }
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
        continue
    }
    incr port_registers
    set before [latency $pin]
    set deviation [expr {abs($before - $mean)}]
    if {$deviation > $worst_before} {
        set worst_before $deviation
    }
    if {$deviation <= $target} {
        if {$deviation > $worst_after} {
            set worst_after $deviation
        }
        continue
    }

    # The root of the register's subtree: the first net up the tree whose
    # driver is not a buffer (a clock gate, or the clock port)
    set net [get_nets -of_objects $pin]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || [get_cells -quiet -of_objects $driver] eq ""} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {![is_buffer $cell]} {
            break
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }

    # Every net of the subtree, with the mean arrival at its loads
    lassign [location $inst] x y
    set best ""
    set best_deviation $deviation
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set load_sum 0.0
        foreach load $loads {
            set load_sum [expr {$load_sum + [latency $load]}]
            set cell [get_cells -of_objects $load]
            if {[is_buffer $cell]} {
                lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
        if {[llength $loads] == 0 || $net eq [get_nets -of_objects $pin]} {
            continue
        }
        set estimate [expr {$load_sum / [llength $loads]}]
        set driver [driver_of $net]
        if {[get_cells -quiet -of_objects $driver] eq ""} {
            continue
        }
        lassign [location [get_cells -of_objects $driver]] dx dy
        if {abs($dx - $x) + abs($dy - $y) > $radius} {
            continue
        }
        if {abs($estimate - $mean) < $best_deviation} {
            set best $net
            set best_deviation [expr {abs($estimate - $mean)}]
            set best_estimate $estimate
        }
    }
    if {$best ne "" && $best_deviation <= $deviation - 5.0} {
        # odb names, which escape the brackets that sta's names keep
        puts $channel [list [[sta::sta_to_db_inst $inst] getName] [[sta::sta_to_db_net $best] getName] \
            [format %.1f $before] [format %.1f $best_estimate]]
        puts [format "eco_port_clock: %s from %.1f ps to about %.1f ps on %s" $name [expr {$before}] [expr {$best_estimate}] [get_full_name $best]]
        set deviation $best_deviation
    } else {
        puts [format "eco_port_clock: %s at %.1f ps has no net within %.0f um that brings it 5 ps nearer the mean" \
            $name [expr {$before}] $radius]
    }
    if {$deviation > $worst_after} {
        set worst_after $deviation
    }
}
close $channel
puts [format "eco_port_clock: %d port registers of %s, mean arrival of %d clock pins %.1f ps; largest distance from it %.1f ps before, about %.1f ps after (moves within %.1f ps)" \
    $port_registers $clock $count [expr {$mean}] [expr {$worst_before}] [expr {$worst_after}] [expr {$target}]]
