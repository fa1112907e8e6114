# Global route

set stage_input $::env(BUILD)/4_2_hold.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Drive every SRAM clock pin from a strong buffer. A delay buffer that the
# balancing pulled back onto such a pin (about 40 fF) gave it a 250 ps slew
# and a late clock, which broke hold at the macro's inputs.
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set strengthened 0
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin_name {clk wclk rclk} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach driver_term [[$iterm getNet] getITerms] {
            if {![$driver_term isOutputSignal]} {
                continue
            }
            set driver [$driver_term getInst]
            if {[regexp {^BUFx[234]_} [[$driver getMaster] getName]]} {
                $driver swapMaster $strong
                incr strengthened
            }
        }
    }
}
puts "global_route: $strengthened SRAM clock drivers strengthened"
detailed_placement

# Route signals on M2 to M7 and clocks on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build/5_1_grt_congestion.rpt

# Timing on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair the setup that the routed wires break, then route the touched nets
# again. Hold was repaired with a margin at placement.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_iterations 100
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_grt_incremental.rpt

# Antenna check and repair
repair_antennas -iterations 5 -ratio_margin 30
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build/5_1_grt.odb
