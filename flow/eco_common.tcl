# Post-route ECO procedures

# Print the time and memory of the step just ended
set step_start [clock milliseconds]
proc progress {step} {
    global step_start
    set status [read [set channel [open /proc/self/status]]]
    close $channel
    regexp {VmRSS:\s+(\d+)} $status -> resident
    regexp {VmHWM:\s+(\d+)} $status -> peak
    set now [clock milliseconds]
    puts [format "eco: %-34s %8.1f s   memory %5.1f GB   peak %5.1f GB" $step \
        [expr {($now - $step_start) / 1000.0}] [expr {$resident / 1048576.0}] [expr {$peak / 1048576.0}]]
    flush stdout
    set step_start $now
}

# Extract the routed wires. The platform's rules hold one process corner, so
# slow and fast read the same values.
proc extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
}

# Report slack at each corner, the SRAM inputs and the electrical checks
proc report_eco {label} {
    global mode
    set sram_inputs {}
    foreach inst [get_cells -quiet -filter "ref_name =~ fake*"] {
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] ni {clk wclk rclk}} {
                lappend sram_inputs $pin
            }
        }
    }
    if {[llength $sram_inputs] == 0} {
        error "eco: no SRAM input found"
    }
    foreach corner {slow fast} {
        puts [format "eco: %-6s %-5s %-4s setup %8.1f ps   hold %8.1f ps" $label $mode $corner \
            [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
            [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
        set path [lindex [find_timing_paths -path_delay min -to $sram_inputs -scenes $corner -group_path_count 1] 0]
        puts [format "eco: %-6s %-5s %-4s SRAM input hold %8.1f ps at %s" $label $mode $corner \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }

    # Count slew and capacitance misses. The cells' Liberty sets no fanout
    # limit, and the fanout count crashes OpenSTA once parasitics are read.
    puts [format "eco: %-6s %-5s violations: slew %d  capacitance %d" $label $mode \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    report_check_types -max_slew -max_capacitance -max_fanout
    report_tns -digits 1
    flush stdout
}

# Run lines in an openroad session of their own
proc side_session {name lines} {
    set script $::build/5_3_eco_$name.tcl
    set channel [open $script w]
    puts $channel [join $lines \n]
    close $channel
    exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
}

# Report the shift mode from a database and its parasitics. Repair here
# sees the functional mode alone: with the shift mode's corners added to the
# session, the estimator keeps layer values for two corners only, and repair
# crashes on the others.
proc report_shift {label database spef} {
    side_session shift_$label [list \
        [list set stage_input $database] \
        [list set mode shift] \
        [list source $::env(PROJECT_ROOT)/flow/load.tcl] \
        [list set_thread_count $::env(NUM_CORES)] \
        [list read_spef -corner slow $spef] \
        [list read_spef -corner fast $spef] \
        [list set ::clock_tree_built 1] \
        [list read_sdc $::env(PROJECT_ROOT)/constraints/shift.sdc] \
        {set_propagated_clock [all_clocks]} \
        [list proc report_eco {label} [info body report_eco]] \
        [list report_eco $label]]
}
