# Timing report at the slow corner

set stage_input $::env(BUILD)/3_3_place.odb
if {[info exists ::env(REPORT_DATABASE)]} {
    set stage_input $::env(REPORT_DATABASE)
}
set mode $::env(MODE)
source $::env(PROJECT_ROOT)/flow/load.tcl
estimate_parasitics -placement

puts "report: mode $mode, slow corner, placement parasitics"
report_tns -digits 1
report_wns -digits 1

# Worst endpoints of each clock, with their start and logic depth
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
set worst {}
set shown {}
foreach path $paths {
    set clock [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    if {![dict exists $worst $clock]} {
        dict set worst $clock $slack
    }
    dict incr shown $clock
    if {[dict get $shown $clock] > 12} {
        continue
    }
    set depth -1
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![sta::Pin_is_top_level_port $pin] && [get_property $pin direction] eq "output"} {
            incr depth
        }
    }
    puts [format "path %-9s %8.1f ps  depth %2d  %s -> %s" $clock $slack $depth \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
dict for {clock slack} $worst {
    puts [format "wns %-9s %8.1f ps" $clock $slack]
}
