# Floorplan

set stage_input $::env(ORFS_RESULTS)/1_synth.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Fixed outline, derived at RTL freeze in the specification (Floorplan)
set core_width 293.652
set core_height 196.02
set margin 2.16

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: %.0f um2 of instances, %.1f%% of the fixed core %.3f x %.3f um" \
    $cell_area [expr {100.0 * $cell_area / ($core_width * $core_height)}] $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# Find the macros by master and instance name
set history {}
set queue {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeram_256x128 {
            if {![regexp {u_bank_([ab])([0-3])/} $name -> side index]} {
                error "floorplan: history SRAM $name is not in a bank"
            }
            dict set history $side$index $inst
        }
        fakeregfile_128x64 {
            if {![regexp {u_events/.*(?:u_queue_ram|g_queue\\?\[)([0-3])} $name -> index]} {
                error "floorplan: queue macro $name is not in the event unit"
            }
            dict set queue $index $inst
        }
    }
}
if {[dict size $history] != 8 || [dict size $queue] != 4} {
    error "floorplan: found [dict size $history] history SRAMs and [dict size $queue] queue macros, expected 8 and 4"
}

# Place the SRAM row along the south edge
# Each pair faces its pins across a 12 um channel, so the west macro of a pair
# is mirrored (MY). Pairs stand back to back, and the slack of the row goes into
# two gaps beside the queue, or nowhere when the gaps would be too short for taps.
set channel 12.0
set history_width 16.72
set queue_width 8.36
set queue_height 33.6
set b_column [expr {0.15 * ($core_right - $core_left)}]
set row_width [expr {8 * $history_width + 2 * $queue_width + 5 * $channel}]
set slack [expr {$core_right - $b_column - $core_left - $row_width}]
set gap [expr {$slack >= 28.0 ? $slack / 2 : 0.0}]

set x $core_left
foreach bank {a0 a1 a2 a3 queue b0 b1 b2 b3} {
    if {$bank eq "queue"} {
        set x [expr {$x + $gap}]
        foreach {index column level} {0 0 0 1 0 1 2 1 0 3 1 1} {
            set left [expr {$x + $column * ($queue_width + $channel)}]
            set orientation [expr {$column == 0 ? "MY" : "R0"}]
            place_macro -macro_name [[dict get $queue $index] getName] -orientation $orientation \
                -location [list $left [expr {$core_bottom + $level * $queue_height}]]
        }
        set x [expr {$x + 2 * $queue_width + $channel + $gap}]
        continue
    }
    set west [expr {[string index $bank 1] % 2 == 0}]
    place_macro -macro_name [[dict get $history $bank] getName] -orientation [expr {$west ? "MY" : "R0"}] \
        -location [list $x $core_bottom]
    set x [expr {$x + $history_width + ($west ? $channel : 0.0)}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}

# Pins
set pin_options {}
source $::env(PROJECT_ROOT)/flow/pins.tcl

# Taps and end caps, with a 2 um keep-out around each macro
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

write_db $build/2_1_floorplan.odb
