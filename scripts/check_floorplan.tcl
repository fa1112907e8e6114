# Floorplan check

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set tolerance 0.01

proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

# Check the utilization of the core
# The core is sized for 53% after synthesis. Taps, the wider scan flops and
# placement repair add up to 10 points, and buffer removal takes some back.
set utilization_low 50.0
set utilization_high 63.0
set area 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
puts [format "check: core %.2f x %.2f um, utilization %.1f%%" [um [$core dx]] [um [$core dy]] $utilization]
if {$utilization < $utilization_low || $utilization > $utilization_high} {
    fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" $utilization $utilization_low $utilization_high]
}

# Find the macros
set history {}
set queue {}
set macros {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeram_256x128 {
            if {[regexp {u_bank_([ab][0-3])/} $name -> bank]} {
                dict set history $bank $inst
            } else {
                fail "history SRAM $name is in no bank"
            }
            lappend macros $inst
        }
        fakeregfile_128x64 {
            if {[regexp {u_events/.*(?:u_queue_ram|g_queue\\?\[)([0-3])} $name -> index]} {
                dict set queue $index $inst
            } else {
                fail "queue macro $name is not in the event unit"
            }
            lappend macros $inst
        }
    }
}
if {[dict size $history] != 8 || [dict size $queue] != 4} {
    fail "found [dict size $history] history SRAMs and [dict size $queue] queue macros, expected 8 and 4"
}

# Check orientation, row and pairing of each macro
set core_bottom [um [$core yMin]]
set channel 12.0
set queue_height 33.6
set history_height 84.0
foreach {bank orientation} {a0 MY a1 R0 a2 MY a3 R0 b0 MY b1 R0 b2 MY b3 R0} {
    if {![dict exists $history $bank]} {
        continue
    }
    set inst [dict get $history $bank]
    if {[$inst getOrient] ne $orientation} {
        fail "macro [$inst getName] is [$inst getOrient], planned $orientation"
    }
    set box [$inst getBBox]
    if {abs([um [$box yMin]] - $core_bottom) > $tolerance} {
        fail "macro [$inst getName] is not on the south edge of the core"
    }
    dict set left $bank [um [$box xMin]]
    dict set right $bank [um [$box xMax]]
}
foreach {index orientation level} {0 MY 0 1 MY 1 2 R0 0 3 R0 1} {
    if {![dict exists $queue $index]} {
        continue
    }
    set inst [dict get $queue $index]
    if {[$inst getOrient] ne $orientation} {
        fail "macro [$inst getName] is [$inst getOrient], planned $orientation"
    }
    set box [$inst getBBox]
    if {abs([um [$box yMin]] - $core_bottom - $level * $queue_height) > $tolerance} {
        fail "macro [$inst getName] is not at level $level of the queue stack"
    }
    dict set left q$index [um [$box xMin]]
    dict set right q$index [um [$box xMax]]
}
if {[dict size $history] == 8 && [dict size $queue] == 4} {
    foreach {west east} {a0 a1 a2 a3 q0 q2 q1 q3 b0 b1 b2 b3} {
        set gap [expr {[dict get $left $east] - [dict get $right $west]}]
        if {abs($gap - $channel) > $tolerance} {
            fail [format "channel between %s and %s is %.3f um, planned %.1f" $west $east $gap $channel]
        }
    }
    set order {a0 a1 a2 a3 q0 q2 b0 b1 b2 b3}
    for {set position 1} {$position < [llength $order]} {incr position} {
        set west [lindex $order [expr {$position - 1}]]
        set east [lindex $order $position]
        if {[dict get $left $east] < [dict get $right $west] - $tolerance} {
            fail "macro $east is not east of $west in the row"
        }
    }
}

# Check the keep-out around each macro
set halo [expr {2.0 * $dbu}]
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            if {[incr intruders] <= 5} {
                fail "[$inst getName] lies in the keep-out of $name"
            }
        }
    }
}
if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells lie in macro keep-outs"
}

# Check the pin sides
set die_left [um [$die xMin]]
set die_right [um [$die xMax]]
set die_bottom [um [$die yMin]]
set die_top [um [$die yMax]]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        fail "port $name has no pin"
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set side ""
    if {abs([um [$box yMax]] - $die_top) < $tolerance} {
        set side north
    } elseif {abs([um [$box yMin]] - $die_bottom) < $tolerance} {
        set side south
    } elseif {abs([um [$box xMax]] - $die_right) < $tolerance} {
        set side east
    } elseif {abs([um [$box xMin]] - $die_left) < $tolerance} {
        set side west
    }
    set planned south
    if {[string match rxa_* $name]} {
        set planned north
    } elseif {[string match rxb_* $name]} {
        set planned east
    }
    if {$side ne $planned} {
        fail [format "pin %s is on the %s side at (%.2f, %.2f), planned %s" $name [expr {$side eq "" ? "no" : $side}] $x $y $planned]
    }
    switch $name {
        core_clk {
            if {$x - $die_left > 10.0} {
                fail [format "core_clk is %.1f um from the southwest corner" [expr {$x - $die_left}]]
            }
        }
        rxa_clk {
            if {abs($x - ($die_left + $die_right) / 2) > 5.0} {
                fail [format "rxa_clk is at x %.1f um, away from the middle of the north edge" $x]
            }
        }
        rxb_clk {
            if {abs($y - ($die_bottom + $die_top) / 2) > 5.0} {
                fail [format "rxb_clk is at y %.1f um, away from the middle of the east edge" $y]
            }
        }
    }
}

# Follow a net back to the cell or port that drives it, through buffers and inverters.
proc driver_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none ""]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        return [list cell $inst]
    }
    return [list none ""]
}

# Check the scan chains, from each scan output back to its scan input
set chain_clocks [concat [lrepeat 12 core_clk] rxa_clk rxa_clk rxb_clk rxb_clk apb_clk]
set on_chain {}
set chain_regions {}

# Return the clock region of the trunk plan that a core_clk flop belongs to.
proc chain_region {name} {
    foreach pattern {u_group_a0/* u_group_a1/* u_group_b0/* u_group_b1/* u_rules/* u_bank_*} {
        if {[string match $pattern $name]} {
            return $pattern
        }
    }
    return events
}
for {set chain 0} {$chain < 17} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$output eq "NULL"} {
        fail "no port scan_out\[$chain\]"
        continue
    }
    lassign [driver_of [$output getNet]] kind source
    set length 0
    set last ""
    while {$kind eq "cell"} {
        if {![string match SDFH* [[$source getMaster] getName]]} {
            fail "chain $chain passes through [$source getName], which is no scan flop"
            break
        }
        if {[dict exists $on_chain [$source getName]]} {
            fail "chain $chain meets [$source getName] a second time"
            break
        }
        dict set on_chain [$source getName] $chain
        if {$chain < 12} {
            dict set chain_regions $chain [chain_region [$source getName]] 1
        }
        if {$last eq ""} {
            set last [$source getName]
        }
        lassign [driver_of [[$source findITerm CLK] getNet]] clock_kind clock_port
        if {$clock_port ne $clock} {
            fail "chain $chain holds [$source getName] on [expr {$clock_port eq "" ? "no clock" : $clock_port}], planned $clock"
        }
        incr length
        lassign [driver_of [[$source findITerm SI] getNet]] kind source
    }
    if {$kind ne "port" || $source ne "scan_in\[$chain\]"} {
        fail "chain $chain does not start at scan_in\[$chain\]"
    }
    if {[string match *sync_stage1* $last]} {
        fail "chain $chain ends on the synchronizer stage $last"
    }
    puts "check: chain $chain on $clock holds $length flops"
}
dict for {chain regions} $chain_regions {
    if {[dict size $regions] > 1} {
        fail "chain $chain crosses the clock regions [join [dict keys $regions] {, }]"
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {[dict size $on_chain] != $scan_flops} {
    fail "[dict size $on_chain] of $scan_flops scan flops are on a chain"
}

# Check the routing layers of the flow
set settings [open $::env(PROJECT_ROOT)/flow/config.mk]
set text [read $settings]
close $settings
foreach {variable layer} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    if {![regexp -line "^export\\s+$variable\\s*\\??=\\s*(\\S+)\\s*$" $text -> value]} {
        fail "flow/config.mk sets no $variable"
    } elseif {$value ne $layer} {
        fail "flow/config.mk sets $variable to $value, planned $layer"
    }
}

if {$failures > 0} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: passed"
