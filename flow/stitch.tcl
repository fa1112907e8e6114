# Scan stitching

set stage_input $::env(BUILD)/3_1_gpl.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Return the clock port behind a net, through clock gates, buffers and inverters.
proc clock_port {net} {
    global clock_ports
    set start $net
    if {[dict exists $clock_ports $start]} {
        return [dict get $clock_ports $start]
    }
    set port ""
    while {$net ne "NULL"} {
        set input [lsearch -inline -exact -not [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : ""}}] ""]
        if {$input ne ""} {
            set port $input
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    dict set clock_ports $start $port
    return $port
}
set clock_ports {}

# Sort the scan flops by clock
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port eq ""} {
        error "scan: no clock port found for [$inst getName]"
    }
    dict lappend domains $port $inst
}
dict for {port flops} $domains {
    puts "scan: [llength $flops] flops on $port"
}

# Chains of each clock, by scan_in index
set plan {core_clk {0 1 2 3 4 5 6 7 8 9 10 11} rxa_clk {12 13} rxb_clk {14 15} apb_clk {16}}
if {[lsort [dict keys $domains]] ne [lsort [dict keys $plan]]} {
    error "scan: flops are clocked by [dict keys $domains], the chains by [dict keys $plan]"
}

# Order a stripe of flops up its west half and down its east half, so that a chain starts and ends at the south pins.
proc stripe_order {flops} {
    set located [lmap inst $flops {list $inst {*}[$inst getLocation]}]
    set by_x [lsort -integer -index 1 $located]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [lmap entry [concat $west $east] {lindex $entry 0}]
}

# Split the core_clk flops by clock region, so that a chain never crosses
# between regions of the trunk plan, each region taking its share of the
# twelve chains
set regions {u_group_a0/* 1 u_group_a1/* 1 u_group_b0/* 1 u_group_b1/* 1 u_rules/* 6 u_bank_* 1 * 1}
set groups {}
foreach inst [dict get $domains core_clk] {
    foreach {pattern count} $regions {
        if {[string match $pattern [$inst getName]]} {
            dict lappend groups $pattern $inst
            break
        }
    }
}
set parts {}
set index 0
foreach {pattern count} $regions {
    set chains [lrange [dict get $plan core_clk] $index [expr {$index + $count - 1}]]
    incr index $count
    lappend parts core_clk $chains [dict get $groups $pattern]
}
dict for {port chains} $plan {
    if {$port ne "core_clk"} {
        lappend parts $port $chains [dict get $domains $port]
    }
}

set scan_out_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set stitched 0
foreach {port chains members} $parts {
    set located [lmap inst $members {list $inst [lindex [$inst getLocation] 0]}]
    set flops [lmap entry [lsort -integer -index 1 $located] {lindex $entry 0}]
    set count [llength $chains]
    set total [llength $flops]

    for {set part 0} {$part < $count} {incr part} {
        set chain [lindex $chains $part]
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        set order [stripe_order [lrange $flops $first $last]]

        # Keep a synchronizer's first stage off the chain's end
        set end [expr {[llength $order] - 1}]
        while {[string match *sync_stage1* [[lindex $order $end] getName]]} {
            incr end -1
        }
        set tail [lindex $order $end]
        set order [concat [lreplace $order $end $end] [list $tail]]

        # Scan in, flop to flop, scan out
        set input [$block findBTerm "scan_in\[$chain\]"]
        set previous [$input getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $input connect $previous
        }
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_net_[$inst getId]"]
                [$inst findITerm QN] connect $previous
            }
        }

        # The port has a buffer of its own, so that it never shares the
        # tail's net with the logic that the tail drives (sign-off's port
        # buffer check failed on scan_out[0] in run 20, whose tail stood
        # next to its port and got no repair buffer)
        set output [$block findBTerm "scan_out\[$chain\]"]
        set old [$output getNet]
        $output disconnect
        set buffer [odb::dbInst_create $block $scan_out_buffer "scan_out_buffer_$chain"]
        $buffer setLocation {*}[$tail getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
        [$buffer findITerm Y] connect $port_net
        $output connect $port_net
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            if {[llength [$old getITerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }
        puts "scan: chain $chain on $port has [llength $order] flops, ends at [$tail getName]"
        incr stitched [llength $order]
    }
}

# Every scan flop must be on a chain
set total 0
dict for {port flops} $domains {
    incr total [llength $flops]
}
if {$stitched != $total} {
    error "scan: stitched $stitched of $total scan flops"
}

write_db $build/3_2_stitch.odb
