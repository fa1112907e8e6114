# Reset break

# Find the flop behind evt_valid, through buffers and inverters
set net [[$block findBTerm evt_valid] getNet]
set flop NULL
while {$net ne "NULL" && $flop eq "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDFH|DFF)} $master]} {
            set flop $inst
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set next [[$inst findITerm A] getNet]
        }
    }
    set net $next
}
if {$flop eq "NULL"} {
    error "break: no flop found behind evt_valid"
}

# Cut its D input, so that the synchronous reset never reaches it
[$flop findITerm D] disconnect
puts "break: cut the D input of [$flop getName], which drives evt_valid"
