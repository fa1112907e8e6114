# Scan chain breaks

# Return the flops of a chain from scan_in to scan_out
proc chain_flops {block chain} {
    set flops {}
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while {$net ne "NULL"} {
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT] >= 0} {
            break
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                lappend flops $inst
                set next [[$inst findITerm SI] getNet]
            } else {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return [lreverse $flops]
}

# Swap the scan inputs of two flops of chain 3
# This closes flops 700 to 1399 into a ring off the chain, which only the trace can see.
set flops [chain_flops $block 3]
set first [lindex $flops 700]
set second [lindex $flops 1400]
set first_net [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_net
[$second findITerm SI] connect $first_net
puts "break: swapped the scan inputs of [$first getName] and [$second getName] on chain 3"

# Tie the scan enable of one flop of chain 9 low
# The chain still traces whole, so only the shift can see that the flop takes D.
set flop [lindex [chain_flops $block 9] 1000]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] break_scan_enable_tie]
set low [odb::dbNet_create $block break_scan_enable_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
puts "break: tied the scan enable of [$flop getName] on chain 9 low"
