# Netlist from a database

read_db $::env(NETLIST_DATABASE)
set block [ord::get_db_block]
puts "netlist: read $::env(NETLIST_DATABASE), [llength [$block getInsts]] instances"

# Break the copy when a check asks for it
if {[info exists ::env(NETLIST_BREAK)] && $::env(NETLIST_BREAK) ne ""} {
    source $::env(NETLIST_BREAK)
}

# Leave out taps, fill and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]
            || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUTPUT)
puts "netlist: wrote $::env(NETLIST_OUTPUT)"
