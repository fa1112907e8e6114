# Post-route hold repair: reports

# Slack at each corner of the session ($::corners) in the session's mode
proc report_corners {label} {
    foreach corner $::corners {
        puts [format "eco_hold: %-7s %-5s %-7s setup %8.1f ps   hold %8.1f ps" $label $::mode $corner \
            [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
            [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
    }
    report_tns -digits 1
    flush stdout
}

# Endpoints under the hold margin ($::hold_margin, ps) at each corner, and
# the hold slack at every register that the ECO's port register step moved
proc report_endpoints {label} {
    foreach corner $::corners {
        set paths [find_timing_paths -path_delay min -scenes $corner -slack_max $::hold_margin \
            -group_path_count 10000 -endpoint_path_count 1]
        puts [format "eco_hold: %-7s %-7s %d endpoints under %.1f ps of hold" $label $corner [llength $paths] $::hold_margin]
        foreach path [lrange $paths 0 9] {
            puts [format "eco_hold: %-7s %-7s   %8.1f ps  %s" $label $corner \
                [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }
    set moves_file $::build/5_3_eco_port_clock.txt
    if {![file exists $moves_file]} {
        error "eco_hold: $moves_file is missing (flow/eco.tcl writes it)"
    }
    set channel [open $moves_file]
    set lines [split [read $channel] \n]
    close $channel
    # The file gives odb names, which escape the brackets that sta's keep
    set moved {}
    foreach line $lines {
        if {[string trim $line] ne ""} {
            lappend moved [lindex $line 0]
        }
    }
    set cells [dict create]
    foreach cell [get_cells -hierarchical *] {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {$name in $moved} {
            dict set cells $name $cell
        }
    }
    foreach register $moved {
        if {![dict exists $cells $register]} {
            error "eco_hold: moved register $register is not in the design"
        }
        set cell [dict get $cells $register]
        set slacks {}
        foreach corner $::corners {
            set worst ""
            foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                if {[get_property $pin is_clock]} {
                    continue
                }
                set path [lindex [find_timing_paths -path_delay min -to $pin -scenes $corner] 0]
                if {$path eq ""} {
                    continue
                }
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            lappend slacks [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
        }
        puts "eco_hold: $label moved register $register hold [join $slacks { / }] ps ($::corners)"
    }
    flush stdout
}

# Run lines in an openroad session of their own
proc hold_session {name lines} {
    set script $::build/5_5_hold_$name.tcl
    set channel [open $script w]
    puts $channel [join $lines \n]
    close $channel
    exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
}
