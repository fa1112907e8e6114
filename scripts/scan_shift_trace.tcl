# Scan chain trace

set platform $::env(FLOW_HOME)/platforms/asap7
set faults 0
proc fault {message} {
    global faults
    puts "FAIL $message"
    incr faults
}

# Read the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_128x64.lef} {
    read_lef $platform/lef/$lef
}
read_verilog $::env(TRACE_NETLIST)
link_design anatase_ltc
set block [ord::get_db_block]
puts "trace: linked $::env(TRACE_NETLIST), [llength [$block getInsts]] instances"

# Return the driving instance terminal of a net, or the input port's name
proc driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    return [list none ""]
}

# Return the clock port of a net and the number of inversions on the way
proc clock_source {net} {
    global clock_sources
    set start $net
    if {[dict exists $clock_sources $start]} {
        return [dict get $clock_sources $start]
    }
    set inversions 0
    set source [list "" 0]
    for {set depth 0} {$depth < 200} {incr depth} {
        lassign [driver $net] kind what
        if {$kind eq "port"} {
            set source [list $what $inversions]
            break
        }
        if {$kind eq "none"} {
            break
        }
        set inst [$what getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
            incr inversions
        } else {
            set source [list "through $master [$inst getName]" 0]
            break
        }
        if {$net eq "NULL"} {
            break
        }
    }
    dict set clock_sources $start $source
    return $source
}
set clock_sources {}

# Plan the clock of each chain
set plan {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11} {
    dict set plan $chain core_clk
}
dict set plan 12 rxa_clk
dict set plan 13 rxa_clk
dict set plan 14 rxb_clk
dict set plan 15 rxb_clk
dict set plan 16 apb_clk

# Walk each chain back from its scan_out to its scan_in
set on_chain {}
set report [open $::env(TRACE_REPORT) w]
dict for {chain planned} $plan {
    set status ok
    set flops {}
    set inverters 0
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set seen {}
    while {1} {
        if {$net eq "NULL"} {
            fault "chain $chain: unconnected pin after [llength $flops] flops from the end"
            set status fault
            break
        }
        lassign [driver $net] kind what
        if {$kind eq "port"} {
            if {$what ne "scan_in\[$chain\]"} {
                fault "chain $chain: starts at port $what"
                set status fault
            }
            break
        }
        if {$kind eq "none"} {
            fault "chain $chain: net [$net getName] has no driver"
            set status fault
            break
        }
        set inst [$what getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[dict exists $seen $inst]} {
                fault "chain $chain: loops at [$inst getName]"
                set status fault
                break
            }
            dict set seen $inst 1
            lappend flops $inst
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
            incr inverters
        } else {
            fault "chain $chain: passes through $master [$inst getName]"
            set status fault
            break
        }
    }
    set flops [lreverse $flops]
    set length [llength $flops]

    # Check the clock of every flop
    set clocks {}
    foreach inst $flops {
        lassign [clock_source [[$inst findITerm CLK] getNet]] port clock_inversions
        dict incr clocks $port
        if {$clock_inversions % 2} {
            fault "chain $chain: [$inst getName] is clocked on the falling edge of $port"
            set status fault
        }
        dict lappend on_chain $inst $chain
    }
    if {[dict size $clocks] != 1} {
        fault "chain $chain: flops on [dict size $clocks] clocks: $clocks"
        set status fault
    }
    set clock [lindex [dict keys $clocks] 0]
    if {$length > 0 && $clock ne $planned} {
        fault "chain $chain: clocked by $clock, planned $planned"
        set status fault
    }

    # Check the end of the chain
    if {$length > 0} {
        set last [[lindex $flops end] getName]
        if {[string match *sync_stage1* $last]} {
            fault "chain $chain: ends on the synchronizer first stage $last"
            set status fault
        }
    } else {
        fault "chain $chain: has no flops"
        set status fault
    }

    if {$clock eq ""} {
        set clock none
    }
    set parity [expr {($length + $inverters) % 2}]
    puts [format "trace: chain %2d  %-8s %5d flops  %2d inverters  parity %d  %s" \
        $chain $clock $length $inverters $parity $status]
    puts $report "$chain $length $inverters $parity [string map {" " _} $clock] $status"
}
close $report

# Check that every scan flop is on exactly one chain
set scan_flops 0
set off_chain 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    incr scan_flops
    if {![dict exists $on_chain $inst]} {
        incr off_chain
        if {$off_chain <= 10} {
            fault "scan flop [$inst getName] is on no chain"
        }
    } elseif {[llength [dict get $on_chain $inst]] > 1} {
        fault "scan flop [$inst getName] is on chains [dict get $on_chain $inst]"
    }
}
if {$off_chain > 10} {
    fault "[expr {$off_chain - 10}] more scan flops are on no chain"
}
puts "trace: $scan_flops scan flops, [dict size $on_chain] on chains, $faults faults"
if {$faults > 0} {
    exit 1
}
