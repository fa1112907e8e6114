# Anatase-LTC

Anatase-LTC records and checks PCIe Gen5 x8 link training for a protocol
analyzer. It decodes every ordered set on the sixteen lanes of both link
directions, checks each set against a programmable rule table, keeps a
run-length history of every lane in eight SRAM banks, and streams rule
violations to the analyzer's trigger logic over a 64-bit valid/ready port.
It is one flat block, `anatase_ltc`, in ASAP7 at a 1.125 GHz core clock,
with two 1.0 GHz receive clocks and a 100 MHz APB clock.

The RTL is frozen. The outline is fixed at RTL freeze: a core of
293.652 x 196.02 um in a die of 297.972 x 200.34 um (53% utilization of the
synthesized instances). A later RTL change needs a reason from a report, a
review finding or a failing test; the two changes since freeze came from
failing directed tests (a short core reset across an APB transfer, and
bursts of short sets beyond the 16-cycle event bound).

The picture is the routed layout of run 16, drawn by
`make layout-picture` from its final database. The eight history SRAMs
(HA0 to HB3) and the four queue macros (Q0 to Q3) stand in the row along
the bottom edge. The lane groups, the rule region, the event region and
the registers fill the rows above, each cell coloured by its region. The
thick black line is the core_clk trunk from its pin in the southwest
corner to the centre, the thin lines are the H-tree, and the small squares
are the clones of the regional clock gates.

![Routed design](doc/layout.png)

The documents are in `doc/`: the *Anatase-LTC specification*, the
*Anatase-LTC interface* document (ports and registers), the *Anatase-LTC
design review*, the *Anatase-LTC clock trunk plan* with the tree as built,
the *Anatase-LTC integration notes* and the *Anatase-LTC timing by mode and
corner*. Each run that decided something has a record in `runs/`, with
the table of runs in `runs/index.rst`.

## Release 1.0

Release 1.0 is not yet marked. Its first candidate, commit `01c850a`,
ran `make signoff` from a clean checkout (run 16, `runs/16_release.rst`)
and ended with `SIGNOFF FAIL` on faults that later commits fixed. The
second, commit `f3071f1`, ran it again (run 17, `runs/17_release.rst`):
every stage to detailed routing passed (0 violations after pass 5, in
1 h 4 min), and the post-route ECO stage then stopped. Its route met
`DRT-1231` (a pin without an access point) twice, on the scan enable pins
of two flops that repair had not touched, and its third attempt ended with
1,923 violations. No GDS was made and no sign-off ran. A rerun of the
ECO stage on run 17's routed database with the wires beside each changed
cell removed stopped on the same two pins (run 19); the cause is open.

The design is not signed off. The figures below come from run 16; the
open items are listed under What is open, each with its best figure and
its cause. Release 1.0 will be the commit whose next clean-checkout run
gives the README's figures.

## Targets and results

The figures come from run 16 on commit `01c850a`, a clean-checkout
`make signoff`. SRAM timing and power
rest on the typical-only SRAM models and are estimates. Rows marked bench come
from the testbench runs of that sign-off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func, slow corner | WNS >= 0 | met; +5.2 ps after the swap stage on the flow's extraction (-22.1 ps after the ECO) | sign-off, run 16 |
| Hold, func and shift, three corners | >= 0 | met; +3.5 ps worst at the fast corner on the flow's extraction | sign-off, run 16 |
| Setup and removal, shift | >= 0 | met | sign-off, run 16 |
| Lane-words per core cycle | 16 | 16 | bench, saturation run |
| Overflow words at line rate | 0 | 0 | bench, workload and saturation runs |
| Event latency, evt_ready high | <= 16 cycles | 13 worst over all runs | bench |
| Event latency, bursts of short sets | <= 16 cycles | 16 | bench, `burst` |
| core_clk insertion delay | 350 ps | 434.5 ps largest, 384.1 ps mean at the slow corner (fails) | `make check-clocks`, run 16 |
| core_clk skew | 80 ps | 101.8 ps at the slow corner (fails) | `make check-clocks`, run 16 |
| Receive clocks insertion, skew | 350 ps, 80 ps | 188.7 and 205.5 ps largest, 31.5 and 43.5 ps | `make check-clocks`, run 16 |
| core_clk flops behind a clock gate | >= 90% | 97.9% | `make check-clocks`, run 16 |
| SLVT cells | <= 35% | 21.2% | `make check-clocks`, run 16 |
| Clock slew, clock checks | 60 ps | pass | sign-off, run 16 |
| Pin slew | 320 ps | 539.4 ps on 83 to 99 clock gate `SE` pins (scan enable nets; fails) | sign-off, run 16 |
| Global route overflow | 0 | 0 (34.4% of the resources) | run 16 |
| Detailed route | 0 violations, router memory <= 38 GB, `make signoff` < 5 h | 0 after pass 7 in 76 min, peak 47.7 GB; 0 after the ECO's route; synthesis to GDS 3 h 31 min, sign-off 1 h 58 min | run 16 |
| DRC | clean | pass (LVS below) | sign-off, run 16 |
| LVS and parasitics | clean | fail: 11 nets left open by the swap stage (fixed after the run, `signoff run --only lvs` passes 7 of 7 items on the fixed GDS) | sign-off, run 16 |
| Equivalence | pass | pass | sign-off, run 16 |
| Gate-level bench | pass | 23 of 24: one final-netlist run past its 20-minute time-out (24 of 24 on the fixed layout with `--only gatesim`) | sign-off, run 16 |
| Scan chains, reset X check, views, floorplan | pass | pass: 17 of 17 chains shift, 0 of 3 control outputs unknown, views within 0.85 ps of flat timing | own checks, run 16 |
| Line and branch coverage | >= 90% | 99.27% of lines, 98.39% of branches | sign-off, run 16 |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 (two control mutants equivalent) | sign-off, run 16 |
| Die area, aspect | 59,690 to 59,700 um2, 1.45 to 1.55 | 59,696 um2, 1.487 | fixed outline |
| Static IR drop | <= 3% per rail | 1.48% VDD, 1.40% VSS (estimate) | sign-off, run 16 |

## What is closed and open

Closed:

- Specification, interface and review table, with every review finding and
  its covering test or run.
- The RTL at `RULE_ENGINES` 8 with the reference model and a testbench of
  twelve runs that hold eighteen tests, among them directed tests for a
  short core reset across an APB transfer, a former's two record registers
  full, a cut-short block, a run of exactly 65,535 sets, re-arming during a
  flush and bursts of short sets. Line and branch coverage and mutants run
  in CI.
- Constraints for both modes. In shift mode the reset pins are held high,
  as the test procedure does, and the scan flops' D pins stay timed.
- The clock built to the revised trunk plan: local gates split into clones
  as the last level above their flops, regional gates as clone sets on
  their one enable, an SLVT trunk to the centre and a four-way H-tree, with
  no balancing buffers.
- Timing: setup and hold met at every corner in both modes on the flow's
  extraction after the ECO and the threshold swap (run 16).
- The whole `make signoff` from a clean checkout: synthesis to GDS in
  3 h 31 min, detailed routing and the ECO's route to no violation.
- Views for integration with their own check (`make views`,
  `make check-views`), timing tables from the sign-off run, the trunk plan
  as built and the integration notes.

Open:

- The ECO stage's route fails on run 17's layout (`DRT-1231` twice, then
  1,923 violations in the third attempt in the same session). Removing
  the wires of every cell beside the changed ones did not help (run 19).
  Run 16 routed its ECO in one attempt and run 15 in two, so the stage
  holds on some layouts and not on others.
- The swap stage of commit `01c850a` left 11 nets without wires, so run 16
  failed LVS and parasitics. The stage now applies its swaps without the
  router and stops on any net that loses its wires. On run 16's ECO
  database it applied the same 6 swaps with every wire kept
  (`signoff run --only lvs` passes 7 of 7 items on the fixed GDS). No
  whole run has reached the swap stage since (run 17 stopped in the ECO).
- One gate-level run on the final netlist (the saturation run with
  `run_exact`) gave no verdict within its 20-minute time-out on a fully
  loaded machine. It passed in run 15. The sign-off time-outs are now
  doubled, and `signoff run --only gatesim` passes 24 of 24 items on the
  fixed layout's netlist.
- Scan enable slew: 83 to 99 clock gate `SE` pins over 320 ps (539.4 ps
  worst). 574 scan enable nets carry 40 to 123 `SE` loads each on one
  `BUFx24`, routed mostly on M2 and M3 over 100 to 270 um, and repair
  judges them on placement estimates that meet the limit. The cause is
  that each clone of a clock gate kept its gate's scan enable net, so
  that one net reached the clones of a whole region. The clock stage now
  gives each gate the scan enable net of its nearest scan flop. In run 18,
  which stopped at global route, no scan enable net spans more than
  78.8 um or carries more than 42 gate pins (184.6 um and 123 before);
  no whole run has used it yet (`runs/18_test_enable_trial.rst`).
- The core clock misses its insertion and skew limits on the routed
  layout (434.5 and 101.8 ps against 350 and 80). Four tree structures
  were tried (runs 07, 11, 13); eight buffer stages of 30 to 40 ps each and
  two gate levels stand on every path.
- The router's peak memory is 47.7 GB against the 38 GB aim, and a whole
  `make signoff` takes about 5 h 30 min (synthesis to GDS 3 h 31 min,
  sign-off 1 h 58 min), against the 5-hour aim.
- Four mutants survive: a history bank's wake term stuck at 1, the rule
  region's work term stuck at 0, a queue macro's read clock inverted (a
  timing fault that a zero-delay simulation cannot see) and the former's
  second record register. The first two change only when a gate is open,
  which no port shows, and sign-off's bench may not look inside the
  design. The second record register is reached only by re-arming within
  about eight core cycles of a disarm, which the APB timing does not allow.

## Building

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: checks the tools and runs `make ci` |
| `make ci` | sign-off of the sources (lock, design, bench, coverage, mutants) beside synthesis and the flow through placement, then `signoff --early` and the floorplan check with its failing case |
| `make signoff` | the whole flow to GDS, the full `signoff run`, and the own checks below (hours) |
| `make bench` | the testbench runs through `signoff run --only lock,design,bench` |
| `make synth` | synthesis with OpenROAD-flow-scripts |
| `make place` | the project's own stages from floorplan to timing repair |
| `make cts`, `make hold` | the clock trunk, leaf trees and balancing with setup repair, then hold repair |
| `make grt`, `make route` | global route with repair, then detailed route up to pass `DRT_END_ITER` |
| `make eco` | repair on the routed wires in both modes and an incremental route, or nothing when nothing changed |
| `make swap` | LVT to SLVT swaps on the failing setup paths of the routed ECO database, with the wires kept |
| `make final`, `make gds` | fill, final database, DEF and netlist, then the GDS streamed with KLayout |
| `make check-clocks` | insertion, skew per clock and region at the slow and fast corners, the built tree against the plan, gated and SLVT shares, utilization |
| `make views`, `make check-views` | LEF abstract, Liberty models and SPEF per corner, netlist and mode SDCs, and their check against flat timing |
| `make scan-shift`, `make scan-shift-fails` | every scan chain traced and shifted on the final netlist, and on a broken copy |
| `make reset-xcheck`, `make reset-xcheck-fails` | four-state reset simulation of the final netlist in Icarus, and of a broken copy |
| `make flow-report` | setup timing of both modes at the slow corner on the placed database |
| `make picture` | `doc/placement.png` from the placed database (generated file) |
| `make layout-picture` | `doc/layout.png` from the final database: regions, SRAM row, regional gates and the core_clk trunk (generated file) |
| `make timing-tables` | `doc/timing.rst` from the sign-off run's timing reports (generated file) |

Needed on the machine: OpenROAD and OpenROAD-flow-scripts (with `FLOW_HOME`
set), Yosys, Verilator, Icarus Verilog, KLayout, and the `signoff` command,
which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts
as signed off; this design has not reached it.
