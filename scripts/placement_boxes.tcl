# Placement boxes for the layout picture

read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

# Write the core outline, then every instance with its unit
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set unit macro
    } elseif {[string match "TAPCELL*" [$master getName]] || [string match "FILL*" [$master getName]]} {
        continue
    } else {
        set unit [lindex [split $name "/"] 0]
        regsub {\[.*} $unit {} unit
    }
    set box [$inst getBBox]
    puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
puts "placement boxes: wrote $::env(PICTURE_BOXES)"
