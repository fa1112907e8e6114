# Clock tree check

set database $::env(CHECK_DATABASE)
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $work
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 2}]
puts "check_clocks: $database at the $corner corner"

# Read the libraries of one corner
# A session holds one corner only, because a pin's arrival in a session with
# several corners is the worst over all of them.
set processes {slow SS fast FF}
if {![dict exists $processes $corner]} {
    error "check_clocks: corner '$corner' is neither slow nor fast"
}
set process [dict get $processes $corner]
suppress_message STA 1212
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*] {
            read_liberty $lib
        }
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $database

# Extract routed wires as sign-off does
# The extraction annotates the database only, so the parasitics reach the
# timer through a SPEF file, as in sign-off's own runs.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef $work/$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    puts "check_clocks: parasitics extracted from the routed wires into $spef"
}

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Read the parasitics again after the constraints
# The SDC asks for the mean clock arrival, and from then on the timer keeps
# each net's reduced model, which the driving cells and loads set after it
# would not reach.
if {$routed} {
    read_spef $spef
} else {
    set_wire_rc -clock -layer M5
    set_wire_rc -signal -layer M3
    estimate_parasitics -placement
    puts "check_clocks: parasitics estimated from placement"
}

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

# Skew within each region, from the trunk plan's budget
set region_skew {lane_group_a0 40 lane_group_a1 40 lane_group_b0 40 lane_group_b1 40 rules 40 banks 40 events 40}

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

# Time every clock pin at its rising edge
# The latency of a pin lies midway between its early and late arrival, with
# the SDC's derates, the way sign-off takes it for its mean clock arrival.
set latency [dict create]
set unclocked 0
set shared 0
foreach pin $sinks {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        incr unclocked
        continue
    }
    if {[llength $clocks] > 1} {
        incr shared
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match "DFFL*" $master]} {
        error "check_clocks: [get_full_name $pin] is on a falling-edge flop ($master), which the check does not time"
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
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
        error "check_clocks: $name has no arrival ($early, $late)"
    }
    set time [expr {($early + $late) / 2.0}]
    dict lappend latency $clock $time
    dict lappend latency "$clock/$region" $time
}
puts "check_clocks: $unclocked clock pins reach no clock, $shared reach more than one"
if {$shared > 0} {
    fail "$shared clock pins reach more than one clock, so their latency is the worst of several"
}

# Every region of the plan must hold core_clk pins
foreach {region_name patterns} $regions {
    if {![dict exists $latency "core_clk/$region_name"]} {
        fail "plan region $region_name holds no core_clk clock pin"
    }
}

# Report mean, largest and skew for each clock and region
# Insertion and skew limits bind at the slow corner, the plan's region
# budgets at both.
set limited {core_clk rxa_clk rxb_clk}
foreach key [lsort [dict keys $latency]] {
    set times [dict get $latency $key]
    set sorted [lsort -real $times]
    set latest [lindex $sorted end]
    set earliest [lindex $sorted 0]
    set skew [expr {$latest - $earliest}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "check: %-4s %-22s pins %6d mean %6.1f ps largest %6.1f ps skew %6.1f ps" \
        $corner $key [llength $times] $mean $latest $skew]
    lassign [split $key /] clock_name region_name
    if {$region_name ne ""} {
        if {$clock_name eq "core_clk" && [dict exists $region_skew $region_name]} {
            if {$skew > [dict get $region_skew $region_name]} {
                fail "$corner $key skew [format %.1f $skew] ps exceeds the plan's [dict get $region_skew $region_name] ps"
            }
        }
    } elseif {$corner eq "slow" && $clock_name in $limited} {
        if {$latest > 350.0} {
            fail "$corner $key insertion delay [format %.1f $latest] ps exceeds 350 ps"
        }
        if {$skew > 80.0} {
            fail "$corner $key skew [format %.1f $skew] ps exceeds 80 ps"
        }
    }
}

# Check the tree's structure once, in the slow session
if {$corner ne "slow"} {
    if {$failures > 0} {
        puts "check_clocks: $failures failures"
        exit 1
    }
    puts "check_clocks: passed"
    exit 0
}

# Regional gates of the plan, each a gate or a clone set fed from the H-tree
set block [ord::get_db_block]
set plan_gates {
    lane_group_a0 u_group_a0/u_clock_gate/u_cell
    lane_group_a1 u_group_a1/u_clock_gate/u_cell
    lane_group_b0 u_group_b0/u_clock_gate/u_cell
    lane_group_b1 u_group_b1/u_clock_gate/u_cell
    rules u_rules/u_gate/u_cell
    bank_a0 u_bank_a0/u_clock_gate/u_cell
    bank_a1 u_bank_a1/u_clock_gate/u_cell
    bank_a2 u_bank_a2/u_clock_gate/u_cell
    bank_a3 u_bank_a3/u_clock_gate/u_cell
    bank_b0 u_bank_b0/u_clock_gate/u_cell
    bank_b1 u_bank_b1/u_clock_gate/u_cell
    bank_b2 u_bank_b2/u_clock_gate/u_cell
    bank_b3 u_bank_b3/u_clock_gate/u_cell
}

# Return the instance that drives an instance's input pin, through leaf tree buffers.
proc trunk_driver {inst pin_name} {
    set net [[$inst findITerm $pin_name] getNet]
    for {set level 0} {$level < 40} {incr level} {
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![string match clkbuf_* [$driver getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Return the cell that drives a gate's enable, through the buffers that
# repair adds on the enable net.
proc enable_source {gate} {
    set net [[$gate findITerm ENA] getNet]
    for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Return the plan gate that an instance name belongs to, or an empty string.
proc plan_gate_of {name} {
    global gate_names
    regsub {_clone_[0-9]+$} $name {} base
    if {[lsearch -exact $gate_names $base] >= 0} {
        return $base
    }
    return ""
}

set gate_names [dict values $plan_gates]
set clone_sets {}
foreach inst [$block getInsts] {
    set base [plan_gate_of [$inst getName]]
    if {$base ne ""} {
        dict lappend clone_sets $base $inst
    }
}
dict for {region gate_name} $plan_gates {
    if {![dict exists $clone_sets $gate_name]} {
        fail "plan region $region has no gate $gate_name"
        continue
    }
    set members [dict get $clone_sets $gate_name]
    set enables {}
    set strays 0
    foreach gate $members {
        lappend enables [enable_source $gate]
        set driver [trunk_driver $gate CLK]
        if {![regexp {^clk_(trunk|tree)_} $driver]} {
            incr strays
            if {$strays <= 3} {
                fail "gate [$gate getName] is fed from '$driver', not from the trunk or H-tree"
            }
        }
    }
    if {[llength [lsort -unique $enables]] != 1 || [lindex $enables 0] eq ""} {
        fail "$region gate $gate_name has clones enabled from [llength [lsort -unique $enables]] sources ([join [lrange [lsort -unique $enables] 0 2] {, }]), not one"
    }
    puts "check: $region gate $gate_name as [llength $members] gates on one enable, [expr {[llength $members] - $strays}] fed from the trunk or H-tree"
}

# No flop of a gated region sits behind another region's gate. The
# registers that form a region's enable run on the ungated clock, and are
# counted.
set misplaced 0
set ungated 0
foreach pin $sinks {
    set name [get_full_name $pin]
    set expected ""
    foreach {prefix gate_name} {u_group_a0/ u_group_a0/u_clock_gate/u_cell u_group_a1/ u_group_a1/u_clock_gate/u_cell
                               u_group_b0/ u_group_b0/u_clock_gate/u_cell u_group_b1/ u_group_b1/u_clock_gate/u_cell
                               u_rules/ u_rules/u_gate/u_cell
                               u_bank_a0/ u_bank_a0/u_clock_gate/u_cell u_bank_a1/ u_bank_a1/u_clock_gate/u_cell
                               u_bank_a2/ u_bank_a2/u_clock_gate/u_cell u_bank_a3/ u_bank_a3/u_clock_gate/u_cell
                               u_bank_b0/ u_bank_b0/u_clock_gate/u_cell u_bank_b1/ u_bank_b1/u_clock_gate/u_cell
                               u_bank_b2/ u_bank_b2/u_clock_gate/u_cell u_bank_b3/ u_bank_b3/u_clock_gate/u_cell} {
        if {[string match ${prefix}* $name]} {
            set expected $gate_name
        }
    }
    if {$expected eq "" || [string match *sync_stage* $name]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "core_clk"} {
        continue
    }
    set net [get_nets -of_objects $pin]
    set found ""
    for {set level 0} {$level < 60} {incr level} {
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set found [plan_gate_of [get_full_name $cell]]
        if {$found ne ""} {
            break
        }
        set input [lindex [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"] 0]
        if {$input eq ""} {
            set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
        }
        set net [get_nets -of_objects $input]
    }
    if {$found eq ""} {
        incr ungated
    } elseif {$found ne $expected} {
        incr misplaced
        if {$misplaced <= 5} {
            puts "check: $name sits behind $found, not $expected"
        }
    }
}
puts "check: $ungated core_clk flops of the gated regions run on the ungated clock (enable registers)"
if {$misplaced > 0} {
    fail "$misplaced flops are clocked behind another region's gate"
}

# Every core_clk sink sits below two levels of the plan: a local gate (or the
# buffer standing in for it), and above that a regional gate (or its stand-in)
set direct 0
set two_levels 0
foreach pin $sinks {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "core_clk"} {
        continue
    }
    set levels 0
    set net [get_nets -of_objects $pin]
    for {set level 0} {$level < 2} {incr level} {
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {![string match ICG* [get_property $cell ref_name]] && ![string match clk_level_* [get_full_name $cell]]} {
            break
        }
        incr levels
        set input [lindex [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"] 0]
        if {$input eq ""} {
            set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
        }
        set net [get_nets -of_objects $input]
    }
    if {$levels == 2} {
        incr two_levels
    } else {
        incr direct
        if {$direct <= 3} {
            puts "check: [get_full_name $pin] has [expr {$levels}] of the two gate levels above it"
        }
    }
}
puts "check: $two_levels core_clk sinks below a local and a regional level, $direct without"
if {$direct > 0} {
    fail "$direct core_clk sinks lack a local or a regional level of the plan"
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
    # The planned trunk puts a region's gate up to 13 cells above its
    # deepest flops, so the walk goes as deep as the region walk above
    for {set level 0} {$level < 60 && !$behind} {incr level} {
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

# Utilization of the core by cells, taps and macros
set core_box [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "check: utilization %.1f%% of the core" [expr {100.0 * $used / $core_area}]]

if {$failures > 0} {
    puts "check_clocks: $failures failures"
    exit 1
}
puts "check_clocks: passed"
