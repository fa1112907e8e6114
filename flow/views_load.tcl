# View session setup

set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS)
set_thread_count $::env(VIEWS_THREADS)

# Print the time of the step just ended
set step_start [clock seconds]
proc progress {step} {
    global step_start
    set now [clock seconds]
    puts "views: $step ([expr {$now - $step_start}] s)"
    flush stdout
    set step_start $now
}

# Libraries of the session's corners; the SRAM views are typical only and
# serve every corner
define_corners {*}$view_corners
foreach corner $view_corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*] {
                read_liberty -corner $corner $lib
            }
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

read_db $::env(BUILD)/6_final.odb
progress "read [join $view_corners {, }] and $::env(BUILD)/6_final.odb"
