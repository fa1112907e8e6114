# Scan flops

set stage_input $::env(BUILD)/2_2_pdn.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]

# Swap each plain flop for the scan flop of the same size
# The asynchronous flops of the reset synchronizers have no scan twin and stay.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> size vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan: no SDFHx${size}_ASAP7_75t_$vt in the libraries"
    }

    # swapMaster refuses masters with more pins, so rebuild the instance under its own name.
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_en
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

# Open every clock gate in shift by its test enable
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $scan_en
    incr gates
}
puts "scan: $gates clock gates take scan_en"

# Remove tie cells left without loads
set ties 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
        incr ties
    }
}
puts "scan: $ties unused tie cells removed"

# One tie cell for each constant load
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

write_db $build/2_3_scan.odb
