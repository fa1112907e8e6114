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

The picture is the routed layout of run 20, drawn by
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
every stage to detailed routing passed, and the post-route ECO stage
stopped, since its route on the kept wires met `DRT-1231` (a pin without
an access point) at untouched scan enable pins (also in run 19).

The ECO stage now routes every net again from the repaired global routes,
in a session of its own. Run 20 (`runs/20_eco_whole_route.rst`) took run
17's routed database through that stage, the swap stage, GDS, the full
`signoff run` and the own checks. Its route reached 0 violations after
pass 7 with no `DRT-1231`, and sign-off ended with `SIGNOFF FAIL` on two
items outside the pending list: hold at the fast corner (-4.2 ps at 2 of
66,350 endpoints) and the port buffer of `scan_out[0]`. Commits `039b0ea`
and `feddf74` fix both (a buffer before every `scan_out` port, a 12 ps
hold margin in the ECO); no whole run has used them yet.

The design is not signed off. The figures below come from run 20; the
open items are listed under What is open, each with its best figure and
its cause. Release 1.0 will be the commit whose next clean-checkout run
gives the README's figures.

## Targets and results

The figures come from run 20: run 17's clean-checkout build of commit
`f3071f1`, continued from its routed database with the ECO stage of
commit `5cb189c` and the later stages and sign-off of `f3071f1`. It does
not yet carry the clock stage's scan enable change (`c753089`) or the
fixes of `039b0ea` and `feddf74`. SRAM timing and power rest on the
typical-only SRAM models and are estimates. Rows marked bench come from
the testbench runs of that sign-off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func, slow corner | WNS >= 0 | met; +7.0 ps after the swap stage on the flow's extraction (-5.5 ps after the ECO) | sign-off, run 20 |
| Hold, func and shift, three corners | >= 0 | fails at the fast corner: -4.2 ps at 2 of 66,350 endpoints, a scan path in lane group A0 (flop to `SI`); met at the slow and typical corners | sign-off, run 20 |
| Setup and removal, shift | >= 0 | met | sign-off, run 20 |
| Lane-words per core cycle | 16 | 16 | bench, saturation run |
| Overflow words at line rate | 0 | 0 | bench, workload and saturation runs |
| Event latency, evt_ready high | <= 16 cycles | 13 worst over all runs | bench |
| Event latency, bursts of short sets | <= 16 cycles | 16 | bench, `burst` |
| core_clk insertion delay | 350 ps | 443.8 ps largest, 389.9 ps mean at the slow corner (fails) | `make check-clocks`, run 20 |
| core_clk skew | 80 ps | 105.4 ps at the slow corner (fails) | `make check-clocks`, run 20 |
| Receive clocks insertion, skew | 350 ps, 80 ps | 189.6 and 212.8 ps largest, 27.4 and 46.3 ps | `make check-clocks`, run 20 |
| core_clk flops behind a clock gate | >= 90% | 97.9% | `make check-clocks`, run 20 |
| SLVT cells | <= 35% | 21.1% | `make check-clocks`, run 20 |
| Clock slew, clock checks | 60 ps | pass (28 of 28 items) | sign-off, run 20 |
| Pin slew | 320 ps | 484.5 ps at the slow corner on 150 clock gate `SE` pins (scan enable nets; fails, pending) | sign-off, run 20 |
| Port buffers | every port | fails on `scan_out[0]` (fixed in `039b0ea`) | sign-off, run 20 |
| Global route overflow | 0 | 0 | run 17 |
| Detailed route | 0 violations, router memory <= 38 GB, `make signoff` < 5 h | route stage: 0 after pass 5 in 64 min (run 17); ECO's whole route: 0 after pass 7 in 78 min; peak 47.8 GB | runs 17 and 20 |
| DRC | clean | pass | sign-off, run 20 |
| Routing | no opens, shorts or rule violations | pass: 0 of 150,227 nets open, 1,397,766 um of wire | sign-off, run 20 |
| LVS and parasitics | clean | pass (7 of 7 and 3 of 3 items) | sign-off, run 20 |
| Equivalence | pass | pass | sign-off, run 20 |
| Gate-level bench | pass | 24 of 24 | sign-off, run 20 |
| Scan chains, reset X check, views, floorplan | pass | pass: 17 of 17 chains shift, 0 of 3 control outputs unknown, views and floorplan checks pass | own checks, run 20 |
| Line and branch coverage | >= 90% | 99.27% of lines, 98.39% of branches | sign-off, run 20 |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 (two control mutants equivalent) | sign-off, run 20 |
| Die area, aspect | 59,690 to 59,700 um2, 1.45 to 1.55 | 59,696 um2, 1.487 | fixed outline |
| Static IR drop | <= 3% per rail | 1.47% VDD, 1.40% VSS (estimate) | sign-off, run 20 |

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
- Setup at every corner in both modes, shift removal, DRC, routing, LVS,
  parasitics, equivalence, the gate-level bench (24 of 24), power and IR
  in sign-off (run 20).
- The ECO stage routes every net again from the repaired global routes in
  a session of its own: 0 violations after pass 7 and no `DRT-1231` on run
  17's layout (run 20), where routing on the kept wires had stopped.
- The swap stage keeps every wire: run 20's LVS and parasitics pass.
- Views for integration with their own check (`make views`,
  `make check-views`), timing tables from a sign-off run, the trunk plan
  as built and the integration notes.

Open:

- Hold at the fast corner: -4.2 ps at 2 of 66,350 endpoints in run 20,
  scan paths in lane group A0. The ECO's route took 9.2 ps from its 5 ps
  hold margin. The margin is now 12 ps (`feddf74`), which adds 2,899 cells
  on run 17's database against 263; no whole run has used it yet.
- The port buffer of `scan_out[0]` (run 20): the stitching joined the
  chain's tail to its port on the tail's own net. Every `scan_out` port
  now has a buffer of its own (`039b0ea`); no whole run has used it yet.
- Scan enable slew: 150 clock gate `SE` pins over 320 ps at the slow
  corner in run 20 (484.5 ps worst; 539.4 ps in run 16). The cause is
  that each clone of a clock gate kept its gate's scan enable net, so
  that one net reached the clones of a whole region. The clock stage now
  gives each gate the scan enable net of its nearest scan flop. In run 18,
  which stopped at global route, no scan enable net spans more than
  78.8 um or carries more than 42 gate pins (184.6 um and 123 before);
  no whole run has used it yet (`runs/18_test_enable_trial.rst`).
- The core clock misses its insertion and skew limits on the routed
  layout (443.8 and 105.4 ps against 350 and 80 in run 20). Four tree
  structures were tried (runs 07, 11, 13); eight buffer stages of 30 to
  40 ps each and two gate levels stand on every path.
- The router's peak memory is 47.8 GB against the 38 GB aim, in the route
  stage and again in the ECO's whole route. Neither fewer malloc arenas
  (pin access over three times slower) nor the jemalloc allocator (within
  1 GB at 10% of the first pass) lowers it (run 20).
- Run time: a whole `make signoff` now takes about 5 h 50 min by run 17's
  and run 20's stage times (to global route 55 min, route 64 min, ECO
  repair 10 min, ECO route 79 min, its report 8 min, swap, fill and GDS
  7 min, sign-off 2 h 5 min), against the 5-hour aim. The ECO's route is
  a second whole route; ending the first route after its first pass, whose
  wires serve only the ECO's extraction, would save about 40 minutes, and
  has not been measured.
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
| `make eco` | repair on the extracted routed wires in both modes, an incremental global route of the changed nets, then in a session of its own a whole detailed route from those global routes, its extraction and the report of both modes |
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
