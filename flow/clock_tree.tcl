# Clock trunk, leaf trees and setup repair

set stage_input $::env(BUILD)/3_3_place.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# Estimate clock wires on M5, which the trunk and spurs use
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set trunk_step 80.0
set trunk_count 0

# Place a buffer at (x, y) um between an input net and a new output net.
proc trunk_buffer {x y input} {
    global block dbu trunk_master trunk_count
    set name "clk_trunk_$trunk_count"
    incr trunk_count
    set inst [odb::dbInst_create $block $trunk_master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_out"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

# Lay buffers every trunk_step um along a path of points, and return the last net.
proc trunk_path {points input} {
    global trunk_step
    set net $input
    set carried 0.0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        if {$x1 eq ""} {
            break
        }
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set position [expr {$trunk_step - $carried}]
        while {$position <= $length} {
            set fraction [expr {$position / $length}]
            set net [trunk_buffer [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}] $net]
            set position [expr {$position + $trunk_step}]
        }
        set carried [expr {$length - ($position - $trunk_step)}]
    }
    return $net
}

# Return the centroid in um of the input pins on a net.
proc sink_centroid {net} {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    return [list [expr {$sx / $count / $::dbu}] [expr {$sy / $count / $::dbu}]]
}

# Move an instance so that its centre lies at (x, y) um.
proc move_to {inst x y} {
    global dbu
    set box [$inst getBBox]
    set half_width [expr {([$box xMax] - [$box xMin]) / 2}]
    set half_height [expr {([$box yMax] - [$box yMin]) / 2}]
    $inst setLocation [expr {round($x * $dbu) - $half_width}] [expr {round($y * $dbu) - $half_height}]
}

# Regional gates of the trunk plan
set core_net [$block findNet core_clk]
set regional_gates {}
foreach pattern {u_group_a0/u_clock_gate/u_cell u_group_a1/u_clock_gate/u_cell
                 u_group_b0/u_clock_gate/u_cell u_group_b1/u_clock_gate/u_cell
                 u_rules/u_gate/u_cell} {
    set inst [$block findInst $pattern]
    if {$inst eq "NULL"} {
        error "clock_tree: regional gate $pattern not found"
    }
    lappend regional_gates $inst
}
set bank_gates {}
foreach bank {a0 a1 a2 a3 b0 b1 b2 b3} {
    set inst [$block findInst u_bank_$bank/u_clock_gate/u_cell]
    if {$inst eq "NULL"} {
        error "clock_tree: bank gate u_bank_$bank not found"
    }
    lappend bank_gates $inst
}

# Centre each regional gate on the clock pins it drives, and give every
# regional gate the strongest plain ICG, since the RTL instance is the
# smallest one
set gate_master [$db findMaster ICGx5_ASAP7_75t_L]
foreach inst [concat $regional_gates $bank_gates] {
    $inst swapMaster $gate_master
}
foreach inst $regional_gates {
    lassign [sink_centroid [[$inst findITerm GCLK] getNet]] x y
    move_to $inst $x $y
    puts [format "clock_tree: %s at %.1f %.1f" [$inst getName] $x $y]
}

# Trunk from the pin up the west edge and east to the hub
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set core_box [$block getCoreArea]
set core_bottom [expr {[$core_box yMin] / double($dbu)}]
set core_left [expr {[$core_box xMin] / double($dbu)}]
set hub_x 146.0
set hub_y 120.0
set root_x [expr {max($pin_x, $core_left + 1.0)}]

set core_sinks {}
foreach iterm [$core_net getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend core_sinks $iterm
    }
}
foreach iterm $core_sinks {
    $iterm disconnect
}
set root_net [trunk_buffer $root_x [expr {$core_bottom + 1.0}] $core_net]
set hub_input [trunk_path [list $root_x $core_bottom $root_x $hub_y $hub_x $hub_y] $root_net]
set trunk_master [$db findMaster BUFx24_ASAP7_75t_L]
set hub_net [trunk_buffer $hub_x $hub_y $hub_input]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]

# Spurs from the hub to each regional gate
foreach inst $regional_gates {
    set clock_pin [$inst findITerm CLK]
    set box [$inst getBBox]
    set x [expr {[$box xMin] / double($dbu)}]
    set y [expr {[$box yMin] / double($dbu)}]
    set spur [trunk_path [list $hub_x $hub_y $x $hub_y $x $y] $hub_net]
    $clock_pin connect $spur
}

# One spur to the bank gates along the SRAM row
set sx 0.0
set sy 0.0
foreach inst $bank_gates {
    set box [$inst getBBox]
    set sx [expr {$sx + [$box xMin] / double($dbu)}]
    set sy [expr {$sy + [$box yMin] / double($dbu)}]
}
set bank_x [expr {$sx / [llength $bank_gates]}]
set bank_y [expr {$sy / [llength $bank_gates]}]
set bank_spur [trunk_buffer $bank_x $bank_y [trunk_path [list $hub_x $hub_y $bank_x $hub_y $bank_x $bank_y] $hub_net]]
foreach inst $bank_gates {
    [$inst findITerm CLK] connect $bank_spur
}

# One spur to every other core_clk sink (event region, registers, resets)
set event_net [odb::dbNet_create $block clk_events]
$event_net setSigType CLOCK
foreach iterm $core_sinks {
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect $event_net
    }
}
lassign [sink_centroid $event_net] event_x event_y
set event_input [trunk_path [list $hub_x $hub_y $event_x $hub_y $event_x $event_y] $hub_net]
set event_buffer [trunk_buffer $event_x $event_y $event_input]
foreach iterm [$event_net getITerms] {
    if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $event_buffer
    }
}
odb::dbNet_destroy $event_net
set event_net $event_buffer
puts "clock_tree: $trunk_count trunk buffers, hub at $hub_x $hub_y, events at [format {%.1f %.1f} $event_x $event_y]"

# Hold the trunk in place through legalization
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clk_trunk_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Leaf trees below the gates, the spurs and the other clock pins
set leaf_nets [list [$bank_spur getName] [$event_net getName] rxa_clk rxb_clk apb_clk]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend leaf_nets [$gated getName]
        }
    }
}
puts "clock_tree: leaf trees on [llength $leaf_nets] nets"
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $leaf_nets " "] -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50
set_propagated_clock [all_clocks]
detailed_placement
write_db $build/4_1_tree.odb

# Delay early leaf nets towards the latest arrival of their clock
source $::env(PROJECT_ROOT)/flow/clock_balance.tcl

# Read the constraints again so that port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_min_period
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup with the tree in place
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_iterations 200
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build/4_1_cts.odb
