# Anatase-LTC scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Return one pin of every register that a pattern names, and stop when there is none.
proc register_pins {pattern pin} {
    set cells [get_cells -quiet -hierarchical $pattern]
    if {[llength $cells] > 0} {
        set pins [get_pins -quiet -of_objects $cells -filter "name == $pin"]
        if {[llength $pins] > 0} {
            return $pins
        }
    }
    error "constraints: no register matches $pattern/$pin"
}

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rxa_clk -period 10000 [get_ports rxa_clk]
create_clock -name rxb_clk -period 10000 [get_ports rxb_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks {rxa_clk rxb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {rxa_clk rxb_clk}]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist only at the typical corner, so their delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Test controls
# Shift mode. scan_en at 1 selects the scan input of every scan flop and opens
# every clock gate, and scan_mode at 1 takes each reset straight from its pin.
# The D pins of the scan flops stay timed, against the same 10 ns clocks.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Receive words, from the mean arrival of each receive clock
set outside [at_mean_arrival rxa_clk]
set rxa_inputs [get_ports {rxa_data[*] rxa_block_start[*] rxa_sync_header[*] rxa_valid[*]}]
set_input_delay {*}$outside -max 400 $rxa_inputs
set_input_delay {*}$outside -min 60 $rxa_inputs

set outside [at_mean_arrival rxb_clk]
set rxb_inputs [get_ports {rxb_data[*] rxb_block_start[*] rxb_sync_header[*] rxb_valid[*]}]
set_input_delay {*}$outside -max 400 $rxb_inputs
set_input_delay {*}$outside -min 60 $rxb_inputs

# Event stream, from the mean core clock arrival
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 400 [get_ports evt_ready]
set_input_delay {*}$outside -min 0 [get_ports evt_ready]
set_output_delay {*}$outside -max 450 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {evt_valid evt_data[*]}]

# APB, from the mean APB clock arrival
set outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 4500 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 4500 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# Scan chains, each against its own clock
set chain_clocks [concat [lrepeat 12 core_clk] rxa_clk rxa_clk rxb_clk rxb_clk apb_clk]
for {set chain 0} {$chain < 17} {incr chain} {
    set outside [at_mean_arrival [lindex $chain_clocks $chain]]
    set_input_delay {*}$outside -max 2000 [get_ports "scan_in[$chain]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in[$chain]"]
    set_output_delay {*}$outside -max 2000 [get_ports "scan_out[$chain]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out[$chain]"]
}

# Resets
# The test procedure holds every reset pin high for the whole shift, and
# asserts a reset only outside shift, so the pins are constants here. With
# scan_mode at 1 each pin reaches the logic around its synchronizer, and a
# budget on a pin that never moves would only time a path that never
# launches.
set_case_analysis 1 [get_ports {core_rst_n rxa_rst_n rxb_rst_n apb_presetn}]

# Synchronizers
# Only the path into the first stage crosses. It carries a Gray-coded pointer or
# count, or a level held for several cycles, so it is bounded to 800 ps to keep
# the bits of a word together, and its hold check between unrelated clocks is
# meaningless. The path from the first stage to the second stays timed.
set first_stages [register_pins *sync_stage1* D]
set_max_delay 800 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# Held data
# Receive FIFO words are written in the receive clock and read by the core only
# after the write pointer has passed its synchronizer, so each word has been
# stable for two core cycles. The bound keeps it within one core cycle.
set fifo_words [register_pins *fifo_word* CLK]
set_max_delay 800 -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]

# The APB request (address, write data and direction) is held from before the
# request level rises until the answer, and the core reads it only after the
# request has passed its synchronizer.
set apb_request [concat [register_pins u_apb/address* CLK] [register_pins u_apb/request_wdata* CLK] [register_pins u_apb/request_write* CLK]]
set_max_delay 800 -ignore_clock_latency -from $apb_request -to [get_clocks core_clk]
set_false_path -hold -from $apb_request -to [get_clocks core_clk]

# The register answer (read data and error) is held from before the acknowledge
# rises until the next request, and the APB side reads it only after the
# acknowledge has passed its synchronizer.
set register_answer [concat [register_pins u_registers/rdata* CLK] [register_pins u_registers/error* CLK]]
set_max_delay 800 -ignore_clock_latency -from $register_answer -to [get_clocks apb_clk]
set_false_path -hold -from $register_answer -to [get_clocks apb_clk]
