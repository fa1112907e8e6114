include = "signoff/anatase_ltc.limits.toml"
design = "design.json"

# Double every time-out. The longest bench run on the final netlist (the
# saturation run with run_exact) passed within 20 minutes in run 15 and ran
# past them in run 16 on a fully loaded machine.
patience = 2

[vars]
final = "6_final"

[files]
synth = "build/flow/orfs/results/asap7/anatase_ltc/base/1_2_yosys.v"
odb = "build/flow/$final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Scan ports in the functional mode, where scan_en holds them off the flops
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# Shift mode port budgets, against each chain's or port's clock at 10 ns
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["rxa_data", "rxa_block_start", "rxa_sync_header", "rxa_valid", "rxb_data", "rxb_block_start", "rxb_sync_header", "rxb_valid"]
modes = ["shift"]
input_ns = [0.06, 0.4]

[[timing.port]]
name = ["evt_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the test enables of the synthesized clock gates are added after the floorplan"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rxa_rst_n", "rxb_rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer with an asynchronous clear"

# Synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["*write_gray*", "*read_gray*", "*overflow_gray*", "*read_pointer*"]
reason = "receive FIFO pointers and overflow counts, in Gray code; synthesis merges the read pointer's top Gray bit with the equal top binary bit, so that register is named too"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers/armed*", "u_registers/reset_notice*", "u_core_reset/reset_retime2*", "u_rxa_reset/reset_retime1*", "u_rxb_reset/reset_retime1*"]
reason = "arm bits, domain resets and the core reset notice to the APB side, levels held for many cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb/request$*", "u_registers/ack$*"]
reason = "APB request and acknowledge levels of the four-phase handshake"

# Held data
[[crossing]]
scheme = "qualified"
from = ["*fifo_word*"]
reason = "receive FIFO words, read only after the write pointer has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb/address*", "u_apb/request_wdata*", "u_apb/request_write*"]
reason = "APB access held from before the request rises until the answer"

[[crossing]]
scheme = "qualified"
from = ["u_registers/rdata*", "u_registers/error*"]
reason = "register answer held from before the acknowledge rises until the next request"

# Netlist structure
[[allow]]
what = "constant_output"
names = ["evt_data[24]", "evt_data[25]", "evt_data[26]", "evt_data[27]", "evt_data[28]", "evt_data[29]", "evt_data[30]"]
reason = "bits 30 to 24 are zero in both event kinds by the event format"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits below the word are ignored as the interface states"
