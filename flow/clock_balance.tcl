# Clock leaf balancing

set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set drive_master [$db findMaster BUFx6f_ASAP7_75t_L]
set strong_master [$db findMaster BUFx12_ASAP7_75t_L]
set balance_window 60.0
set delay_step 19.0
set drive_delay 22.0
set delay_count 0

# Move some clock pins of a net behind a chain of delay buffers.
proc delay_loads {net iterms stages} {
    global block delay_master drive_master strong_master delay_count
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
        $iterm disconnect
    }
    set location [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
    set last_master [expr {[llength $iterms] > 16 ? $strong_master : $drive_master}]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set name "clk_delay_$delay_count"
        incr delay_count
        set master [expr {$stage == $stages - 1 ? $last_master : $delay_master}]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block "${name}_out"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        set net $output
    }
    foreach iterm $iterms {
        $iterm connect $net
    }
}

# Group the clock pins of flops and SRAMs by the net that reaches them
proc leaf_groups {} {
    set groups [dict create]
    set pins [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk] \
        [get_pins -hierarchical */wclk] [get_pins -hierarchical */rclk]]
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0} {
            continue
        }
        set key [list [get_name [lindex $clocks 0]] [sta::sta_to_db_net [get_nets -of_objects $pin]]]
        dict lappend groups $key [list [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]]
    }
    return $groups
}

if {![info exists balance_passes]} {
    set balance_passes 2
}
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    estimate_parasitics -placement
    set groups [leaf_groups]

    # Latest arrival of each clock, taken once so that an overshoot does not move the target
    if {$pass > 1} {
        set previous_latest $latest
    }
    set latest [dict create]
    dict for {key members} $groups {
        set clock [lindex $key 0]
        foreach member $members {
            set time [lindex $member 1]
            if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} {
                dict set latest $clock $time
            }
        }
    }

    if {$pass > 1} {
        set measured_latest $latest
        set latest $previous_latest
    }

    # Delay the early pins of each net up to the window below the latest
    set moved 0
    dict for {key members} $groups {
        lassign $key clock net
        set target [dict get $latest $clock]
        set early {}
        set late_of_early 0.0
        set early_of_early 1e9
        foreach member $members {
            lassign $member iterm time
            if {$time < $target - $balance_window} {
                lappend early $iterm
                set late_of_early [expr {max($late_of_early, $time)}]
                set early_of_early [expr {min($early_of_early, $time)}]
            }
        }
        if {[llength $early] == 0} {
            continue
        }
        set shift [expr {min($target - $late_of_early, $target - $balance_window / 2.0 - $early_of_early)}]
        if {$shift < $drive_delay} {
            continue
        }
        set stages [expr {1 + int(floor(($shift - $drive_delay) / $delay_step))}]
        delay_loads $net $early $stages
        incr moved
    }
    set now [expr {$pass > 1 ? [dict get $measured_latest core_clk] : [dict get $latest core_clk]}]
    puts [format "clock_balance: pass %d, core_clk latest %.1f ps against a target of %.1f ps, %d nets split, %d delay buffers in all" \
        $pass $now [dict get $latest core_clk] $moved $delay_count]
    if {$moved == 0} {
        break
    }
    detailed_placement
}

# Pull pins that overshot the target back up their delay chain
estimate_parasitics -placement
set pulled 0
dict for {key members} [leaf_groups] {
    lassign $key clock net
    set target [dict get $latest $clock]
    set late {}
    set latest_time 0.0
    foreach member $members {
        lassign $member iterm time
        if {$time > $target + 10.0} {
            lappend late $iterm
            set latest_time [expr {max($latest_time, $time)}]
        }
    }
    if {[llength $late] == 0} {
        continue
    }
    set back [expr {int(floor(($latest_time - $target) / $delay_step))}]
    set source $net
    for {set step 0} {$step < $back} {incr step} {
        set driver ""
        foreach iterm [$source getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clk_delay_* [$driver getName]]} {
            break
        }
        set source [[$driver findITerm A] getNet]
    }
    if {$source eq $net} {
        puts [format "clock_balance: %d pins on %s at %.1f ps, not behind a delay chain" \
            [llength $late] [$net getName] $latest_time]
        continue
    }
    foreach iterm $late {
        $iterm disconnect
        $iterm connect $source
    }
    incr pulled
}
puts "clock_balance: $pulled nets pulled back towards the target"
detailed_placement
