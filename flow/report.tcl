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
    set clock none
    catch {set clock [get_name [get_property $path endpoint_clock]]}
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
    # Name the ends; a path from or to an unclocked pin has no object behind it
    set start unclocked
    set end unclocked
    catch {set start [get_full_name [get_property $path startpoint]]}
    catch {set end [get_full_name [get_property $path endpoint]]}
    puts [format "path %-9s %8.1f ps  depth %2d  %s -> %s" $clock $slack $depth $start $end]
}
dict for {clock slack} $worst {
    puts [format "wns %-9s %8.1f ps" $clock $slack]
}

# Reset assertion from the retiming flops is a timed path in every domain;
# scan_mode takes the reset pins around them in shift
set synchronizers {}
if {$mode eq "func"} {
    set synchronizers {u_core_reset u_rxa_reset u_rxb_reset u_apb_reset}
}
foreach synchronizer $synchronizers {
    set retime [get_cells -quiet $synchronizer/reset_retime2*]
    if {[llength $retime] == 0} {
        error "report: no retiming flop in $synchronizer"
    }
    set reset_paths [find_timing_paths -from $retime -path_delay max -corner slow -group_path_count 1]
    if {[llength $reset_paths] == 0} {
        error "report: the reset from $synchronizer reaches no timed endpoint"
    }
    set path [lindex $reset_paths 0]
    puts [format "reset %-13s %8.1f ps  worst setup slack to %s" $synchronizer \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
