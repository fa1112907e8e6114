# View check

set views $::env(CHECK_VIEWS)
set work $::env(CHECK_WORK)
set step $::env(CHECK_STEP)
set corners {slow typical fast}
set modes {func shift}
set failures 0

# Largest difference between a view and the flat netlist, in ps
set tolerance 3.0

# Figures compared at every corner: port, clock and kind
set compared {
    evt_valid       core_clk clock-to-output
    {apb_prdata[0]} apb_clk  clock-to-output
    {apb_pwdata[0]} apb_clk  setup
    {apb_pwdata[0]} apb_clk  hold
    evt_ready       core_clk setup
    evt_ready       core_clk hold
    {rxa_data[0]}   rxa_clk  setup
    {rxa_data[0]}   rxa_clk  hold
}

# External load of the compared outputs, in fF
set output_load 5

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc finish {} {
    global failures step
    if {$failures > 0} {
        puts "check_views: $step step failed with $failures failures"
        exit 1
    }
    puts "check_views: $step step passed"
    exit 0
}

# Return the ports of the netlist's top module as a list of {direction range name}
proc netlist_ports {netlist} {
    set channel [open $netlist]
    set ports {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*wire\s} $line] || [regexp {^\s*endmodule} $line]} {
            break
        }
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
            lappend ports [list $direction [string trim $range] $name]
        }
    }
    close $channel
    if {[llength $ports] == 0} {
        error "check_views: no port found in $netlist"
    }
    return $ports
}

# Return every bit of the ports as a dict of name and direction
proc port_bits {ports} {
    set bits [dict create]
    foreach port $ports {
        lassign $port direction range name
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                dict set bits "$name\[$bit\]" $direction
            }
        } else {
            dict set bits $name $direction
        }
    }
    return $bits
}

# Read the libraries of one corner
proc read_corner {corner} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*] {
                read_liberty $lib
            }
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
}

# Return one figure in ps: the late arrival at an output, or the setup or
# hold time that an input needs, against the clock edge at time zero
proc figure {port clock kind} {
    set clock [get_clocks $clock]
    if {$kind eq "clock-to-output"} {
        set paths [find_timing_paths -from $clock -to [get_ports $port] -path_delay max -group_path_count 1]
    } elseif {$kind eq "setup"} {
        set paths [find_timing_paths -from [get_ports $port] -to $clock -path_delay max -group_path_count 1]
    } else {
        set paths [find_timing_paths -from [get_ports $port] -to $clock -path_delay min -group_path_count 1]
    }
    if {[llength $paths] == 0} {
        return ""
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    switch $kind {
        clock-to-output {
            return [get_property [lindex [get_property $path points] end] arrival]
        }
        setup {
            return [expr {[get_property $clock period] - $slack}]
        }
        hold {
            return [expr {-$slack}]
        }
    }
}

# Give the compared ports plain budgets of zero against their clocks
proc set_budgets {} {
    global compared output_load
    foreach {port clock kind} $compared {
        if {$kind eq "clock-to-output"} {
            set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
            set_load $output_load [get_ports $port]
        } else {
            set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
        }
    }
}

# Files and pins
if {$step eq "layout"} {
    set expected [list $views/anatase_ltc.lef $views/anatase_ltc.v $views/anatase_ltc_func_model.sdc]
    foreach corner $corners {
        lappend expected $views/anatase_ltc_$corner.lib $views/anatase_ltc_$corner.spef
    }
    foreach mode $modes {
        lappend expected $views/anatase_ltc_$mode.sdc
    }
    foreach file $expected {
        if {![file exists $file] || [file size $file] == 0} {
            fail "missing view $file"
        }
    }
    puts "check_views: [llength $expected] view files expected in $views"

    # Check that each mode SDC says it is generated and names the four clocks
    foreach mode $modes {
        set file $views/anatase_ltc_$mode.sdc
        if {![file exists $file]} {
            continue
        }
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {![string match "# *Generated*" [string range $text 0 400]]} {
            fail "$file does not begin with the note that it is generated"
        }
        set clocks [regexp -all -line {^create_clock } $text]
        if {$clocks != 4} {
            fail "$file creates $clocks clocks, planned 4"
        } else {
            puts "check_views: $mode SDC creates 4 clocks"
        }
    }

    if {![file exists $views/anatase_ltc.lef] || ![file exists $views/anatase_ltc.v]} {
        finish
    }

    # Read the abstract's size, pins and obstructions
    set channel [open $views/anatase_ltc.lef]
    set width ""
    set pin ""
    set in_obstruction 0
    set layer ""
    set pin_boxes [dict create]
    set obstruction_layers {}
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        } elseif {[regexp {^PIN\s+(\S+)} $line -> pin]} {
            dict set pin_boxes $pin {}
        } elseif {$pin ne "" && $line eq "END $pin"} {
            set pin ""
        } elseif {$line eq "OBS"} {
            set in_obstruction 1
        } elseif {[regexp {^LAYER\s+(\S+)\s*;} $line -> layer]} {
            if {$in_obstruction} {
                lappend obstruction_layers $layer
            }
        } elseif {$pin ne "" && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
            dict lappend pin_boxes $pin [list $layer $x1 $y1 $x2 $y2]
        } elseif {$line eq "END"} {
            set in_obstruction 0
        }
    }
    close $channel
    if {$width eq ""} {
        fail "the abstract has no SIZE"
        finish
    }
    puts "check_views: abstract $width x $height um, [dict size $pin_boxes] pins, obstructions on [join $obstruction_layers { }]"

    # Check that the obstructions cover every routing layer up to M7
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        if {$layer ni $obstruction_layers} {
            fail "the abstract has no obstruction on $layer"
        }
    }

    # Sides and layers of the pin plan: direction A north, direction B east,
    # the rest south, the clocks at their fixed points
    set plan {
        north M5 {rxa_data* rxa_block_start* rxa_sync_header* rxa_valid* rxa_rst_n rxa_clk}
        east  M4 {rxb_data* rxb_block_start* rxb_sync_header* rxb_valid* rxb_rst_n rxb_clk}
        south M5 {evt_* apb_* scan_* core_rst_n core_clk}
    }
    set fixed [dict create \
        core_clk [list x 3.0] \
        rxa_clk [list x [expr {$width / 2.0}]] \
        rxb_clk [list y [expr {$height / 2.0}]]]
    set edge 0.001
    set counts [dict create north 0 east 0 south 0 west 0]
    set ports [port_bits [netlist_ports $views/anatase_ltc.v]]
    foreach name [dict keys $ports] {
        if {![dict exists $pin_boxes $name] || [llength [dict get $pin_boxes $name]] == 0} {
            fail "port $name has no pin in the abstract"
            continue
        }
        set planned_side ""
        foreach {side planned_layer patterns} $plan {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set planned_side $side
                    break
                }
            }
            if {$planned_side ne ""} {
                break
            }
        }
        if {$planned_side eq ""} {
            fail "port $name has no side in the pin plan"
            continue
        }
        foreach box [dict get $pin_boxes $name] {
            lassign $box layer x1 y1 x2 y2
            set sides {}
            if {$x1 <= $edge} { lappend sides west }
            if {$x2 >= $width - $edge} { lappend sides east }
            if {$y1 <= $edge} { lappend sides south }
            if {$y2 >= $height - $edge} { lappend sides north }
            if {$sides ne [list $planned_side]} {
                fail "pin $name is on the [expr {[llength $sides] ? [join $sides { and }] : {no}}] side, planned $planned_side"
            } elseif {$layer ne $planned_layer} {
                fail "pin $name is on $layer, planned $planned_layer"
            } else {
                dict incr counts $planned_side
            }
            if {[dict exists $fixed $name]} {
                lassign [dict get $fixed $name] axis target
                set center [expr {$axis eq "x" ? ($x1 + $x2) / 2.0 : ($y1 + $y2) / 2.0}]
                if {abs($center - $target) > 0.1} {
                    fail [format "clock pin %s is at %s = %.3f um, planned %.3f um" $name $axis $center $target]
                } else {
                    puts [format "check_views: clock pin %s on %s at %s = %.3f um, planned %.3f um" $name $layer $axis $center $target]
                }
            }
        }
    }
    foreach name [dict keys $pin_boxes] {
        if {![dict exists $ports $name] && $name ni {VDD VSS}} {
            fail "pin $name of the abstract is no port of the netlist"
        }
    }
    puts "check_views: [dict size $ports] ports, pins on the north [dict get $counts north], east [dict get $counts east], south [dict get $counts south], west [dict get $counts west]"
    finish
}

set corner $::env(CHECK_CORNER)
set figures $work/$corner.figures

# Flat timing of the netlist at one corner
if {$step eq "flat"} {
    foreach file [list $views/anatase_ltc.v $views/anatase_ltc_$corner.spef $views/anatase_ltc_func_model.sdc] {
        if {![file exists $file]} {
            fail "missing view $file"
            finish
        }
    }
    read_corner $corner
    read_verilog $views/anatase_ltc.v
    link_design anatase_ltc
    read_spef $views/anatase_ltc_$corner.spef
    puts "check_views: $corner netlist and parasitics read"

    # Read the model's own constraints with plain port budgets. A budget with
    # a reference pin cannot be replaced in OpenSTA, and the model leaves every
    # budget out in any case.
    set channel [open $views/anatase_ltc_func_model.sdc]
    set text [read $channel]
    close $channel
    set plain "\\0\nproc at_mean_arrival {clock} {return \[list -clock \$clock\]}"
    if {![regsub -line {^source .*/sdc\.tcl$} $text $plain text]} {
        fail "the model SDC sources no clock arrival procedures"
        finish
    }
    set reference $work/$corner.reference.sdc
    set channel [open $reference w]
    puts -nonewline $channel $text
    close $channel
    set ::clock_tree_built 1
    read_sdc $reference
    set_propagated_clock [all_clocks]

    # Take off what write_timing_model leaves out: derating and uncertainty
    set_timing_derate -early 1.0 -cell_delay
    set_timing_derate -late 1.0 -cell_delay
    set_timing_derate -early 1.0 -net_delay
    set_timing_derate -late 1.0 -net_delay
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    set_budgets

    set channel [open $figures w]
    foreach clock [lsort -unique [lmap {port clock kind} $compared {set clock}]] {
        puts $channel [list clock $clock [get_property [get_clocks $clock] period]]
    }
    foreach {port clock kind} $compared {
        set value [figure $port $clock $kind]
        if {$value eq ""} {
            fail "$corner $port: no $kind path against $clock in the netlist"
            continue
        }
        puts $channel [list $port $clock $kind $value]
        puts [format "check_views: %-7s flat   %-14s %-15s against %-8s %8.2f ps" $corner $port $kind $clock $value]
    }
    close $channel
    finish
}

# The corner's timing model in a wrapper, against the flat figures
if {$step eq "model"} {
    set library $views/anatase_ltc_$corner.lib
    if {![file exists $library]} {
        fail "missing view $library"
        finish
    }
    if {![file exists $figures]} {
        fail "$corner: no flat figures in $figures"
        finish
    }
    if {[catch {read_liberty $library} message]} {
        fail "$library does not load: $message"
        finish
    }
    if {[llength [get_lib_cells -quiet anatase_ltc_$corner/anatase_ltc]] != 1} {
        fail "$library has no cell anatase_ltc in library anatase_ltc_$corner"
        finish
    }

    # Write a wrapper around one instance of the model
    set ports [netlist_ports $views/anatase_ltc.v]
    set wrapper $work/$corner.wrapper.v
    set channel [open $wrapper w]
    puts $channel "module anatase_ltc_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $channel "  $direction $range $name;"
    }
    puts $channel "  anatase_ltc u_block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design anatase_ltc_wrapper

    # Clocks of the same periods. OpenSTA takes the tree's latency out of the
    # model's arcs for an ideal clock, so they are propagated here as well.
    set channel [open $figures]
    set flat [dict create]
    while {[gets $channel line] >= 0} {
        if {[lindex $line 0] eq "clock"} {
            create_clock -name [lindex $line 1] -period [lindex $line 2] [get_ports [lindex $line 1]]
        } else {
            dict set flat [lrange $line 0 2] [lindex $line 3]
        }
    }
    close $channel
    set_propagated_clock [all_clocks]
    set_budgets

    foreach {port clock kind} $compared {
        if {![dict exists $flat [list $port $clock $kind]]} {
            fail "$corner $port: no flat $kind figure against $clock"
            continue
        }
        set reference [dict get $flat [list $port $clock $kind]]
        set value [figure $port $clock $kind]
        if {$value eq ""} {
            fail "$corner $port: no $kind arc against $clock in the model"
            continue
        }
        set difference [expr {$value - $reference}]
        set line [format "%-7s model  %-14s %-15s against %-8s %8.2f ps, flat %8.2f ps, difference %6.2f ps" \
            $corner $port $kind $clock $value $reference $difference]
        if {abs($difference) > $tolerance} {
            fail "$line, over $tolerance ps"
        } else {
            puts "check_views: $line"
        }
    }
    finish
}

error "check_views: unknown step $step"
