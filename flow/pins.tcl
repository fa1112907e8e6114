# Pin sides

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# Return the port names that a pattern matches, and stop on a pattern that matches none.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {[llength $ports] == 0} {
            error "pins: no port matches $pattern"
        }
        foreach port $ports {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# Clocks at their fixed points
set corner_offset 3.0
place_pin -pin_name core_clk -layer M5 -pin_size {0.024 0.192} -force_to_die_boundary \
    -location [list [expr {$die_left + $corner_offset}] $die_bottom]
place_pin -pin_name rxa_clk -layer M5 -pin_size {0.024 0.192} -force_to_die_boundary \
    -location [list [expr {($die_left + $die_right) / 2}] $die_top]
place_pin -pin_name rxb_clk -layer M4 -pin_size {0.192 0.024} -force_to_die_boundary \
    -location [list $die_right [expr {($die_bottom + $die_top) / 2}]]

# Direction A on the north edge, direction B on the east edge, the rest on the south edge
set_io_pin_constraint -region top:* -pin_names [port_names {rxa_data* rxa_block_start* rxa_sync_header* rxa_valid* rxa_rst_n}]
set_io_pin_constraint -region right:* -pin_names [port_names {rxb_data* rxb_block_start* rxb_sync_header* rxb_valid* rxb_rst_n}]
set_io_pin_constraint -region bottom:* -pin_names [port_names {evt_* apb_* scan_* core_rst_n}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096 {*}$pin_options
