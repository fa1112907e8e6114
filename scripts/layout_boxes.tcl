# Routed layout boxes and clock trunk

read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

# Write the core outline and the core_clk pin
set core [$block getCoreArea]
puts $out "core core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
set pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
puts $out "pin core_clk [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]"

# Write every macro and every standard cell with its unit
set macros 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr macros
        continue
    }
    if {[string match "TAPCELL*" [$master getName]] || [string match "FILL*" [$master getName]]} {
        continue
    }
    set unit [lindex [split [$inst getName] "/"] 0]
    regsub {\\?\[.*} $unit {} unit
    puts $out "cell $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr cells
}
puts "layout boxes: $macros macros, $cells cells"

# Collect the trunk and tree nets: the port net and every net that a
# clk_trunk or clk_tree buffer drives
set trunk_nets [list [list trunk [$block findNet core_clk]]]
foreach inst [$block getInsts] {
    if {[regexp {^clk_(trunk|tree)_[0-9]+$} [$inst getName] -> kind]} {
        lappend trunk_nets [list $kind [[$inst findITerm Y] getNet]]
    }
}
if {[llength $trunk_nets] == 1} {
    error "layout boxes: no clk_trunk or clk_tree buffers in $::env(PICTURE_DATABASE)"
}

# Write the centre line of every routed segment. A net without a routed
# wire is drawn as straight lines from its driver to its loads instead,
# and counted, so that the picture never hides a missing route.
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set segments 0
set unrouted {}
foreach entry $trunk_nets {
    lassign $entry kind net
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted [$net getName]
        set driver {}
        set loads {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {[$iterm isOutputSignal]} {
                set driver $centre
            } else {
                lappend loads $centre
            }
        }
        if {$driver eq "" && [$net getName] eq "core_clk"} {
            set driver [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        }
        foreach load $loads {
            puts $out "line $kind [join [concat $driver $load]]"
        }
        continue
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set box [$shape getBox]
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            if {$x1 - $x0 >= $y1 - $y0} {
                set y0 [expr {($y0 + $y1) / 2}]
                set y1 $y0
            } else {
                set x0 [expr {($x0 + $x1) / 2}]
                set x1 $x0
            }
            puts $out "wire $kind $x0 $y0 $x1 $y1"
            incr segments
        }
    }
}
puts "layout boxes: [llength $trunk_nets] trunk and tree nets, $segments routed segments"
if {[llength $unrouted] > 0} {
    puts "layout boxes: warning, [llength $unrouted] nets without routed wires drawn as straight lines: [join $unrouted { }]"
}

# Write the regional gates and their clones, and the bank gates
set gates 0
foreach inst [$block getInsts] {
    if {[regexp {^(u_group_[ab][01])/u_clock_gate/u_cell(_clone_[0-9]+)?$} [$inst getName] -> region]
        || [regexp {^(u_rules)/u_gate/u_cell(_clone_[0-9]+)?$} [$inst getName] -> region]
        || [regexp {^(u_bank)_[ab][0-3]/u_clock_gate/u_cell(_clone_[0-9]+)?$} [$inst getName] -> region]} {
        set box [$inst getBBox]
        puts $out "gate $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr gates
    }
}
close $out
puts "layout boxes: $gates regional and bank gate cells"
if {$gates == 0} {
    error "layout boxes: no regional gates in $::env(PICTURE_DATABASE)"
}
puts "layout boxes: wrote $::env(PICTURE_BOXES)"
