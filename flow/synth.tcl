# Synthesis with local clock gates

# Insert Yosys's clock gating ahead of the flop mapping of the stock script.
# The test enable is tied low here and joined to scan_en in the scan stage.
set stock_script [open $::env(SCRIPTS_DIR)/synth.tcl]
set body [read $stock_script]
close $stock_script

set marker "# Technology mapping of flip-flops"
if {[string first $marker $body] < 0} {
    error "synth: no flop mapping step found in $::env(SCRIPTS_DIR)/synth.tcl"
}

set gating {
log_cmd clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:ICGx1_ASAP7_75t_L
}
uplevel #0 [string map [list $marker "$gating\n$marker"] $body]
