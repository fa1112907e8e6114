# Clock spurs, gate clones and leaf trees

set stage_input $::env(BUILD)/3_3_place.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# Estimate clock wires on M5, which the spurs use
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

# Return the input pins of a net with the centre of each pin in um. A macro's
# clock pin lies on its edge, far from the macro's centre.
proc net_sinks {net} {
    global dbu
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    return $sinks
}

# Split sinks into groups of at most size whose box spans at most span um
# (width plus height), by cutting the longer side of the box.
proc split_sinks {sinks size span} {
    set count [llength $sinks]
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= 1 || ($count <= $size && $width + $height <= $span)} {
        return [list $sinks]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set groups [expr {max(2, ($count + $size - 1) / $size)}]
    set cut [expr {$count <= $size ? $count / 2 : $size * (($groups + 1) / 2)}]
    return [concat [split_sinks [lrange $sorted 0 $cut-1] $size $span] [split_sinks [lrange $sorted $cut end] $size $span]]
}

# Return the centre of a group of sinks.
proc group_centre {sinks} {
    set sx 0.0
    set sy 0.0
    foreach sink $sinks {
        set sx [expr {$sx + [lindex $sink 1]}]
        set sy [expr {$sy + [lindex $sink 2]}]
    }
    return [list [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]]
}

# Move an instance so that its centre lies at (x, y) um.
proc move_to {inst x y} {
    global dbu
    set box [$inst getBBox]
    set half_width [expr {([$box xMax] - [$box xMin]) / 2}]
    set half_height [expr {([$box yMax] - [$box yMin]) / 2}]
    $inst setLocation [expr {round($x * $dbu) - $half_width}] [expr {round($y * $dbu) - $half_height}]
    $inst setPlacementStatus PLACED
}

# Split a gate into clones that share its clock, enable and test enable, one
# for each group of sinks, each at the centre of its group.
# Return the gated nets.
proc clone_gate {gate size span master} {
    global block
    $gate swapMaster $master
    set gated [[$gate findITerm GCLK] getNet]
    set groups [split_sinks [net_sinks $gated] $size $span]
    set nets [list $gated]
    move_to $gate {*}[group_centre [lindex $groups 0]]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set name "[$gate getName]_clone_$index"
        set clone [odb::dbInst_create $block $master $name]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "${name}_gclk"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        move_to $clone {*}[group_centre $group]
        lappend nets $net
    }
    return $nets
}

# Put a buffer in place of a missing gate level: each group of the given sinks
# moves behind a new buffer at its centre, on the net that drove them.
proc stand_in {net sinks size span master} {
    global block
    set count 0
    foreach group [split_sinks $sinks $size $span] {
        set name "clk_level_[incr ::stand_in_count]"
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block "${name}_out"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $output
        }
        move_to $buffer {*}[group_centre $group]
        incr count
    }
    return $count
}
set stand_in_count 0

# Return the sinks of a net that are not clock gates, split into macro pins and flop pins.
proc plain_sinks {net} {
    set macros {}
    set flops {}
    foreach sink [net_sinks $net] {
        set master [[[lindex $sink 0] getInst] getMaster]
        if {[$master isBlock]} {
            lappend macros $sink
        } elseif {![string match ICG* [$master getName]]} {
            lappend flops $sink
        }
    }
    return [list $macros $flops]
}

# Regional gates of the trunk plan
set regional_gates {}
foreach {region pattern} {lane_group_a0 u_group_a0/u_clock_gate/u_cell lane_group_a1 u_group_a1/u_clock_gate/u_cell
                          lane_group_b0 u_group_b0/u_clock_gate/u_cell lane_group_b1 u_group_b1/u_clock_gate/u_cell
                          rules u_rules/u_gate/u_cell} {
    set inst [$block findInst $pattern]
    if {$inst eq "NULL"} {
        error "clock_tree: regional gate $pattern not found"
    }
    dict set regional_gates $region $inst
}
set bank_gates {}
foreach bank {a0 a1 a2 a3 b0 b1 b2 b3} {
    set inst [$block findInst u_bank_$bank/u_clock_gate/u_cell]
    if {$inst eq "NULL"} {
        error "clock_tree: bank gate u_bank_$bank not found"
    }
    lappend bank_gates $inst
}
set planned_gates [concat [dict values $regional_gates] $bank_gates]

# Make every local gate the last level above its flops. Each synthesized gate
# becomes a set of clones of at most local_size flops, so that no tree level
# is left below a local gate and its enable is timed against a clock that
# arrives one gate delay ahead of its flops.
set local_size 10
set local_span 16.0
set local_master [$db findMaster ICGx3_ASAP7_75t_SL]
set local_gates 0
set local_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $planned_gates $inst] >= 0} {
        continue
    }
    if {[[$inst findITerm GCLK] getNet] eq "NULL"} {
        continue
    }
    set local_nets [concat $local_nets [clone_gate $inst $local_size $local_span $local_master]]
    incr local_gates
}
puts "clock_tree: $local_gates local gates as [llength $local_nets] clones of at most $local_size flops"

# Give every sink the same two levels above it, a regional gate and a local
# gate, so that the tree matches by construction. Flops that a regional gate
# or the bank gate drives directly get a buffer in the local gate's place,
# and the ungated flops and SRAM clock pins on core_clk get one too.
set core_net [$block findNet core_clk]
set local_stand_in [$db findMaster BUFx2_ASAP7_75t_SL]
set macro_stand_in [$db findMaster BUFx16f_ASAP7_75t_SL]
set stand_ins 0
foreach net [concat [lmap gate [concat [dict values $regional_gates] $bank_gates] {[$gate findITerm GCLK] getNet}] [list $core_net]] {
    lassign [plain_sinks $net] macros flops
    if {[llength $flops] > 0} {
        incr stand_ins [stand_in $net $flops $local_size $local_span $local_stand_in]
    }
    if {[llength $macros] > 0} {
        incr stand_ins [stand_in $net $macros 1 $local_span $macro_stand_in]
    }
}
puts "clock_tree: $stand_ins buffers in place of a local gate"

# Build each regional gate as a clone set that shares the one enable register,
# a clone at each cluster of local clones and flops, small enough for the
# clone to drive without a tree below it.
set regional_size 8
set regional_span 24.0
set regional_master [$db findMaster ICGx5_ASAP7_75t_SL]
set regional_nets {}
set region_taps {}
dict for {region gate} $regional_gates {
    set nets [clone_gate $gate $regional_size $regional_span $regional_master]
    set regional_nets [concat $regional_nets $nets]
    puts "clock_tree: $region gate as [llength $nets] clones"
}
# Split each bank gate into a clone at its SRAM clock pin and one at its
# flops, so that neither side waits on a wire across the bank
set bank_clones 0
foreach inst $bank_gates {
    incr bank_clones [llength [clone_gate $inst 1 1.0 $regional_master]]
}
puts "clock_tree: bank gates as $bank_clones clones"

# Give the sinks of the event region and registers, which have no regional
# gate, a buffer in its place
set regional_stand_in [$db findMaster BUFx6f_ASAP7_75t_SL]
set sinks {}
foreach sink [net_sinks $core_net] {
    set name [[[lindex $sink 0] getInst] getName]
    if {![regexp {^(u_group_[ab][01]/u_clock_gate/u_cell|u_rules/u_gate/u_cell|u_bank_[ab][0-3]/u_clock_gate/u_cell)} $name]} {
        lappend sinks $sink
    }
}
puts "clock_tree: [stand_in $core_net $sinks $regional_size $regional_span $regional_stand_in] buffers in place of a regional gate"

# Take each clock gate's test enable from the scan enable net of the nearest
# scan flop. A clone joined its gate's test enable net where the gate stood,
# so that one net reached the clones of a whole region: 123 gate pins on one
# buffer over 227 um of routed wire, 539 ps of slew against 320 at the
# fast corner (run 16). Every scan enable net is a buffered copy of scan_en,
# so the function is unchanged.
set enable_bucket 10.0
set enable_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend enable_flops "[expr {int($x / $enable_bucket)}] [expr {int($y / $enable_bucket)}]" [list $x $y $net]
}
proc nearest_enable {x y} {
    global enable_flops enable_bucket
    set column [expr {int($x / $enable_bucket)}]
    set row [expr {int($y / $enable_bucket)}]
    set best {}
    set best_distance 1e9
    for {set ring 0} {$ring <= 4} {incr ring} {
        for {set c [expr {$column - $ring}]} {$c <= $column + $ring} {incr c} {
            for {set r [expr {$row - $ring}]} {$r <= $row + $ring} {incr r} {
                if {max(abs($c - $column), abs($r - $row)) != $ring || ![dict exists $enable_flops "$c $r"]} {
                    continue
                }
                foreach flop [dict get $enable_flops "$c $r"] {
                    lassign $flop fx fy net
                    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best $net
                    }
                }
            }
        }
        # A flop in a ring nearer than the next ring's inner edge is the nearest
        if {$best ne "" && $best_distance <= $ring * $enable_bucket} {
            break
        }
    }
    return [list $best $best_distance]
}
set enable_moved 0
set enable_left {}
set enable_far 0
set enable_distance 0.0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set iterm [$inst findITerm SE]
    if {[$iterm getNet] eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    lassign [nearest_enable [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] net distance
    if {$net eq ""} {
        incr enable_far
        continue
    }
    if {$net ne [$iterm getNet]} {
        dict set enable_left [[$iterm getNet] getId] [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        incr enable_moved
    }
    set enable_distance [expr {max($enable_distance, $distance)}]
}
# Remove the scan enable buffers left without a load, and the nets they drove
set enable_removed 0
set enable_nets [dict values $enable_left]
while {[llength $enable_nets] > 0} {
    set net [lindex $enable_nets 0]
    set enable_nets [lrange $enable_nets 1 end]
    set loads 0
    set driver ""
    foreach it [$net getITerms] {
        if {[$it isOutputSignal]} {
            set driver [$it getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""
        || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr enable_removed
    if {$input ne "NULL"} {
        lappend enable_nets $input
    }
}
puts "clock_tree: $enable_removed scan enable buffers left without a load removed"
if {$enable_far > 0} {
    error "clock_tree: $enable_far clock gates have no scan flop within [expr {4 * $enable_bucket}] um"
}
puts [format "clock_tree: %d clock gates take the test enable of their nearest scan flop, at most %.1f um away" \
    $enable_moved $enable_distance]

# Trunk and H-tree
# The trunk carries the clock from the pin at the corner to the centre of the
# core. From there an H-tree of four-way levels halves the core in both
# directions at each level, so that every first-level sink sits the same
# number of buffers and the same wire length from the centre, and the
# branches match by construction. The leaves drive the sinks of their cells.
set node_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set node_hop 90.0
set node_count 0

# Place a clock buffer at (x, y) um between an input net and a new output net.
proc node_buffer {prefix x y input master} {
    global block dbu node_count
    set name "${prefix}_$node_count"
    incr node_count
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_out"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

# Run from (x0, y0) to (x1, y1), x first, with buffers at most node_hop um
# apart and one at the end, and return the last net.
proc node_path {prefix x0 y0 x1 y1 input master} {
    global node_hop node_master
    set run_x [expr {abs($x1 - $x0)}]
    set length [expr {$run_x + abs($y1 - $y0)}]
    set hops [expr {max(1, int(ceil($length / $node_hop)))}]
    set net $input
    for {set hop 1} {$hop <= $hops} {incr hop} {
        set walked [expr {$hop * $length / $hops}]
        if {$walked <= $run_x} {
            set x [expr {$x0 + ($x1 >= $x0 ? $walked : -$walked)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($walked - $run_x)}]
        }
        set net [node_buffer $prefix $x $y $net [expr {$hop == $hops ? $master : $node_master}]]
    }
    return $net
}

set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core_box [$block getCoreArea]
set core_left [expr {[$core_box xMin] / double($dbu)}]
set core_bottom [expr {[$core_box yMin] / double($dbu)}]
set core_width [expr {([$core_box xMax] - [$core_box xMin]) / double($dbu)}]
set core_height [expr {([$core_box yMax] - [$core_box yMin]) / double($dbu)}]
set root_x [expr {max(([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu, $core_left + 1.0)}]
set root_y [expr {$core_bottom + 1.0}]
set centre_x [expr {$core_left + $core_width / 2}]
set centre_y [expr {$core_bottom + $core_height / 2}]

# Sort the first-level sinks into the leaf cells of the H-tree
set tree_levels 3
set cells_across [expr {1 << $tree_levels}]
set sinks [net_sinks $core_net]
set leaf_sinks {}
foreach sink $sinks {
    lassign $sink iterm x y
    set column [expr {min($cells_across - 1, max(0, int(($x - $core_left) / $core_width * $cells_across)))}]
    set row [expr {min($cells_across - 1, max(0, int(($y - $core_bottom) / $core_height * $cells_across)))}]
    dict lappend leaf_sinks "$column $row" $iterm
    $iterm disconnect
}

# Lay the trunk to the centre, from a smaller first buffer that the port's
# driver can switch fast
set first_net [node_buffer clk_trunk $root_x $root_y $core_net [$db findMaster BUFx8_ASAP7_75t_SL]]
set trunk_net [node_path clk_trunk $root_x $root_y $centre_x $centre_y $first_net $node_master]
set trunk_buffers $node_count

# Build the levels, skipping quadrants with no sinks
set leaf_load 12
proc tree_level {net x y width height level column row} {
    global tree_levels leaf_sinks node_master db leaf_load
    set leaves 0
    set span [expr {1 << ($tree_levels - $level - 1)}]
    foreach {dx dy} {0 0 1 0 0 1 1 1} {
        set child_column [expr {$column + $dx * $span}]
        set child_row [expr {$row + $dy * $span}]
        set used 0
        dict for {cell iterms} $leaf_sinks {
            lassign $cell c r
            if {$c >= $child_column && $c < $child_column + $span && $r >= $child_row && $r < $child_row + $span} {
                set used 1
                break
            }
        }
        if {!$used} {
            continue
        }
        set child_x [expr {$x + ($dx - 0.5) * $width / 2}]
        set child_y [expr {$y + ($dy - 0.5) * $height / 2}]
        if {$level < $tree_levels - 1} {
            set child_net [node_path clk_tree $x $y $child_x $child_y $net $node_master]
            incr leaves [tree_level $child_net $child_x $child_y [expr {$width / 2}] [expr {$height / 2}] [expr {$level + 1}] $child_column $child_row]
            continue
        }

        # Drive a leaf cell's sinks from one buffer at its centre, or from one
        # in each half where they are too many for one
        set iterms [dict get $leaf_sinks "$child_column $child_row"]
        set halves [expr {[llength $iterms] > $leaf_load ? 2 : 1}]
        for {set half 0} {$half < $halves} {incr half} {
            set offset [expr {$halves == 1 ? 0.0 : ($half - 0.5) * $width / 4}]
            set members {}
            foreach iterm $iterms {
                set box [[$iterm getInst] getBBox]
                set west [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu < $child_x}]
                if {$halves == 1 || $west == ($half == 0)} {
                    lappend members $iterm
                }
            }
            if {[llength $members] == 0} {
                continue
            }
            set load [llength $members]
            set master [$db findMaster [expr {$load > 8 ? "BUFx24_ASAP7_75t_SL" : "BUFx16f_ASAP7_75t_SL"}]]
            set leaf_net [node_path clk_tree $x $y [expr {$child_x + $offset}] $child_y $net $master]
            foreach iterm $members {
                $iterm connect $leaf_net
            }
            incr leaves
        }
    }
    return $leaves
}
set leaves [tree_level $trunk_net $centre_x $centre_y $core_width $core_height 0 0 0]
puts [format "clock_tree: %d trunk buffers to %.1f %.1f, H-tree of %d levels with %d buffers, %d leaf cells for %d first-level sinks" \
    $trunk_buffers $centre_x $centre_y $tree_levels [expr {$node_count - $trunk_buffers}] $leaves [llength $sinks]]
detailed_placement
foreach inst [$block getInsts] {
    if {[regexp {^clk_(trunk|tree)_} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
set tap_nets {}

# Leaf trees below the taps, and the other clocks
set leaf_nets $tap_nets
foreach name {rxa_clk rxb_clk apb_clk} {
    lappend leaf_nets [$block findNet $name]
}
set leaf_names [lmap net $leaf_nets {$net getName}]
puts "clock_tree: leaf trees on [llength $leaf_names] nets"
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $leaf_names " "] -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 -balance_levels
set_propagated_clock [all_clocks]
detailed_placement
write_db $build/4_1_tree.odb

# Read the constraints again so that port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_min_period
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew and capacitance, then setup with the tree in place. Repair
# skips a net that holds a constant, so the test controls' case analysis is
# lifted for it: the scan enable nets that reach the new gate clones' SE
# pins were left with up to 421 loads on one buffer (run 14).
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 300
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build/4_1_cts.odb
