# Hold repair

# One session for each mode, shift first. Constraints read in one session
# add up: the shift mode's port exclusions and reset constants stayed in
# force after a later read of the functional SDC (run 13), and hid the
# 4,096 receive inputs from the functional pass.
set mode $::env(HOLD_MODE)
set stage_input [dict get [list shift $::env(BUILD)/4_1_cts.odb func $::env(BUILD)/4_2_hold_shift.odb] $mode]
set corners {slow typical fast}
source $::env(PROJECT_ROOT)/flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

if {$mode eq "shift"} {
    # Drive every SRAM clock pin from a strong buffer. A delay buffer that the
    # balancing pulled back onto such a pin (about 40 fF) gave it a 250 ps slew
    # and a late clock, which broke hold at the macro's inputs. This comes
    # before hold repair, so that the repair sees the clock that the macro gets.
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
    puts "hold_repair: $strengthened SRAM clock drivers strengthened"
    detailed_placement
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair hold at every corner with a margin for routing, keeping setup.
# The platform bars the HB delay cells (its *xp* pattern). Here only, the
# LVT ones are freed: the repair picks the buffer of least area per unit of
# delay, and HB4xp67 gives about 30 ps at the fast corner against 11 ps for
# BUFx2, so a receive input at -200 ps needs about 7 cells in place of 18.
# With BUFx2 alone the repair inserted 37,894 buffers (run 08), a fifth of
# the block's instances and the main load on detailed routing.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
# The shift pass leaves the ports to the functional pass, because a hold
# cell that it put on a port (evt_ready, run 13) broke functional setup by
# 78 ps, which the shift mode's 10 ns period could not see.
if {$mode eq "shift"} {
    set_false_path -hold -from [all_inputs]
    set_false_path -hold -to [all_outputs]
}
estimate_parasitics -placement
report_worst_slack -min -digits 1
set cells_before [llength [get_cells *]]
if {[catch {repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 40} message]} {
    error "hold_repair: $mode: $message"
}
puts "hold_repair: $mode mode, [expr {[llength [get_cells *]] - $cells_before}] cells inserted"
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db [dict get [list shift $build/4_2_hold_shift.odb func $build/4_2_hold.odb] $mode]
