# Stage setup

set_thread_count 6
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)

# Libraries at the slow and fast corners, or at those a stage names; the SRAM
# views are typical only and serve every corner
if {![info exists corners]} {
    set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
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

# Previous stage
read_db $stage_input
if {![info exists mode]} {
    set mode func
}
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
source $platform/setRC.tcl

# Cells that repair and placement must not pick
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]
