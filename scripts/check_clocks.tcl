# Clock tree check

set database $::env(CHECK_DATABASE)
set stage_input $database
set mode func
set ::env(BUILD) [file dirname $database]
source $::env(PROJECT_ROOT)/flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

# Regions of the trunk plan, by instance name
set regions {
    lane_group_a0 u_group_a0/*
    lane_group_a1 u_group_a1/*
    lane_group_b0 u_group_b0/*
    lane_group_b1 u_group_b1/*
    rules u_rules/*
    banks u_bank_*
    events {u_events/* u_registers/*}
}

# Collect the clock pins of every flop and SRAM, with their clock and region
set sinks {}
foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {[string match "ICG*" $master]} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst -filter "is_clock == 1"] {
        lappend sinks $pin
    }
}
if {[llength $sinks] == 0} {
    error "check_clocks: no clock pins found in $database"
}
puts "check_clocks: [llength $sinks] clock pins"

# Insertion delay and skew for each clock, corner and region: the late
# arrival is the slow corner's, the early one the fast corner's
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set arrival [dict create]
    foreach pin $sinks {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0} {
            continue
        }
        set clock [get_name [lindex $clocks 0]]
        set name [get_full_name $pin]
        set region other
        foreach {region_name patterns} $regions {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set region $region_name
                    break
                }
            }
            if {$region ne "other"} {
                break
            }
        }
        set time [get_property $pin $property]
        dict lappend arrival $clock $time
        dict lappend arrival "$clock/$region" $time
    }
    dict for {key times} $arrival {
        set sorted [lsort -real $times]
        set latest [lindex $sorted end]
        set earliest [lindex $sorted 0]
        set skew [expr {$latest - $earliest}]
        puts [format "check: %-6s %-22s pins %6d insertion %6.1f ps skew %6.1f ps" $corner $key [llength $times] $latest $skew]
        if {[string first / $key] < 0} {
            if {$latest > 350.0} {
                fail "$corner $key insertion delay [format %.1f $latest] ps exceeds 350 ps"
            }
            if {$skew > 80.0} {
                fail "$corner $key skew [format %.1f $skew] ps exceeds 80 ps"
            }
        }
    }
}

# Share of core_clk flops behind a clock gate
set gated 0
set total 0
foreach pin $sinks {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "core_clk"} {
        continue
    }
    set inst [get_cells -of_objects $pin]
    if {![string match "SDF*" [get_property $inst ref_name]] && ![string match "DFF*" [get_property $inst ref_name]]} {
        continue
    }
    incr total
    set net [get_nets -of_objects $pin]
    set behind 0
    for {set level 0} {$level < 12 && !$behind} {incr level} {
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} {
            break
        }
        set driver_cell [get_cells -of_objects $driver]
        if {[string match "ICG*" [get_property $driver_cell ref_name]]} {
            set behind 1
            break
        }
        set net [get_nets -of_objects [lindex [get_pins -of_objects $driver_cell -filter "direction == input"] 0]]
    }
    incr gated $behind
}
set share [expr {100.0 * $gated / $total}]
puts [format "check: core_clk flops behind a clock gate %d of %d (%.1f%%)" $gated $total $share]
if {$share < 90.0} {
    fail [format "only %.1f%% of core_clk flops are behind a clock gate, 90%% wanted" $share]
}

# SLVT share of cells
set cells 0
set slvt 0
foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {[string match "TAPCELL*" $master] || [string match "FILL*" $master] || [string match "DECAP*" $master]} {
        continue
    }
    incr cells
    if {[string match "*_ASAP7_75t_SL" $master]} {
        incr slvt
    }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "check: SLVT cells %d of %d (%.1f%%)" $slvt $cells $slvt_share]
if {$slvt_share > 35.0} {
    fail [format "SLVT share %.1f%% exceeds 35%%" $slvt_share]
}

if {$failures > 0} {
    puts "check_clocks: $failures failures"
    exit 1
}
puts "check_clocks: passed"
