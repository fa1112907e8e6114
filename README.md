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

The picture is the routed layout of run 21, the release run, drawn by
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

Release 1.0 is commit `5cf1c23`, marked by the annotated tag `v1.0`. Run
21 (`runs/21_release.rst`) is its `make signoff` from a clean checkout
with `build/` empty: synthesis to GDS in 3 h 43 min, then the full
`signoff run` in 1 h 56 min, with the own checks beside it. Commits
after `5cf1c23` up to `dd799c3` change only comments, documents, run
records and the pending list; the ECO stage changes from `6c98f7d` on are
described below.

Sign-off ended with `SIGNOFF FAIL`: 26 groups pass, `clocks` fails on
core_clk port skew (46.2 ps against 44.4 at 1 of 143 port registers, in
lane group B0), and `electrical` stays open on pin slew (20 pins over at
the slow corner, 368.9 ps worst). Setup and hold are met at every corner
in both modes, and DRC, routing, LVS, parasitics, equivalence, the
gate-level bench and IR pass. The own checks pass except `make
check-clocks`, which fails on core_clk insertion and skew. **The design is
not signed off.** Each open item is listed under What is open with its
figure and cause, and in signoff/pending. The port skew row was added
after run 21, since that item passed in run 20.

## Since release 1.0

Commit `6c98f7d` adds two steps to the ECO stage, both before its timing
repair. Registers on port paths move between nets of their own buffered
clock subtree toward the mean core_clk arrival, from which the port
budgets count (`flow/eco_port_clock.tcl`), and each net at 85% of the
320 ps slew limit on the routed extraction gets a buffer beside its driver.
Run 22 (`runs/22_eco_port_clock_slew.rst`) ran that ECO stage on run 21's
route-stage database, so it is not a release run. On the flow's own
extraction after its route, the largest port register distance from the
mean is 35.2 ps (44.4 allowed; 46.2 ps at sign-off in run 21). Its
sign-off run passed setup and hold at every corner in both modes, LVS,
DRC and the other layout groups that reported before this commit, and
slew at the slow and typical corners (20 pins over at the slow corner in
run 21); 17 pins of one net in the rule region stay over at the fast
corner (330.2 ps). Its `clocks` group, which judges port skew, had not
reported.
The net left over is one that `repair_design` had buffered on its
estimates, so the ECO's `repair_design` now takes the 20% margin of the
earlier repairs (`cf30792`); that change has not been routed yet. The table below
stays that of run 21 until a release run replaces it.

## Targets and results

The figures come from run 21, the release run of commit `5cf1c23`. SRAM
timing and power rest on the typical-only SRAM models and are estimates.
Rows marked bench come from the testbench runs of that sign-off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func, slow corner | WNS >= 0 | met: +5.2 ps (no failing endpoint at any corner in either mode) | sign-off, run 21 |
| Hold, func and shift, three corners | >= 0 | met: +4.6 ps at the fast corner, +14.5 ps typical, +26.3 ps slow, in both modes | sign-off, run 21 |
| Setup and removal, shift | >= 0 | met (setup +326.2 ps at the slow corner) | sign-off, run 21 |
| Lane-words per core cycle | 16 | 16 | bench, saturation run |
| Overflow words at line rate | 0 | 0 | bench, workload and saturation runs |
| Event latency, evt_ready high | <= 16 cycles | 12 worst over all runs | bench |
| Event latency, bursts of short sets | <= 16 cycles | 16 | bench, `burst` |
| core_clk insertion delay | 350 ps | 449.7 ps largest, 379.6 ps mean at the slow corner (fails, pending; 333.0 and 267.6 ps at the fast corner) | `make check-clocks`, run 21 |
| core_clk skew | 80 ps | 115.4 ps at the slow corner (fails, pending; 94.7 ps at the fast corner) | `make check-clocks`, run 21 |
| Receive clocks insertion, skew | 350 ps, 80 ps | 186.8 and 211.0 ps largest, 27.0 and 47.6 ps | `make check-clocks`, run 21 |
| core_clk flops behind a clock gate | >= 90% | 97.9% | `make check-clocks`, run 21 |
| SLVT cells | <= 35% | 20.8% | `make check-clocks`, run 21 |
| Clock slew, clock checks | 60 ps | clock slew 53.5 ps, met; 25 of 28 items pass, and port skew fails at the core_clk port registers by 1.8 ps (46.2 ps against 44.4 at 1 of 143, in lane group B0; pending) | sign-off, run 21 |
| Pin slew | 320 ps | 368.9 ps at the slow corner on 20 pins, 16 at the fast corner: flop outputs and the pins they drive in the lane groups and the rule region; no scan enable pin (fails, pending) | sign-off, run 21 |
| Port buffers | every port | pass | sign-off, run 21 |
| Global route overflow | 0 | 0 (1,636,350 um) | run 21 |
| Detailed route | 0 violations, router memory <= 38 GB, `make signoff` < 5 h | ECO's whole route: 0 after pass 7 in 1 h 30 min (pin access 9 min); peak 47.8 GB in both route sessions (fails); `make signoff` 5 h 39 min (synthesis to GDS 3 h 43 min, sign-off 1 h 56 min) (fails) | run 21 |
| DRC | clean | pass | sign-off, run 21 |
| Routing | no opens, shorts or rule violations | pass: 0 of 152,471 nets open, 0 shorts, 1,374,387 um of wire | sign-off, run 21 |
| LVS and parasitics | clean | pass (7 of 7 and 3 of 3 items) | sign-off, run 21 |
| Equivalence | pass | pass (6 of 6) | sign-off, run 21 |
| Gate-level bench | pass | 24 of 24 | sign-off, run 21 |
| Scan chains, reset X check, views, floorplan | pass | pass: 17 of 17 chains shift, 0 of 3 control outputs unknown, views and floorplan checks pass; each broken copy fails | own checks, run 21 |
| Line and branch coverage | >= 90% | 99.27% of lines, 98.39% of branches | sign-off, run 21 |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 (two control mutants equivalent) | sign-off, run 21 |
| Die area, aspect | 59,690 to 59,700 um2, 1.45 to 1.55 | 59,696 um2, 1.487 | fixed outline |
| Static IR drop | <= 3% per rail | 1.42% VDD, 1.40% VSS (estimate) | sign-off, run 21 |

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
- Setup and hold at every corner in both modes, shift removal, DRC,
  routing, LVS, parasitics, equivalence, the gate-level bench (24 of 24),
  port buffers, power and IR in sign-off (run 21, the release run).
- The ECO stage repairs on the extraction of the route stage's first pass
  and routes every net again in a session of its own: 0 violations after
  pass 7, no `DRT-1231`, fast hold from -11.4 to +4.6 ps (run 21).
- The scan enable slew of the clock gate clones: no `SE` pin is over the
  limit in run 21 (150 in run 20).
- Views for integration with their own check (`make views`,
  `make check-views`), timing tables from the release run, the trunk plan
  as built and the integration notes.

Open:

- core_clk port skew: 46.2 ps against 44.4 at one of 143 port registers
  in run 21 (`u_group_b0/g_lane[2].u_former/run_length[13]`, the head of a
  scan chain, clocked 46 ps after the mean at the slow corner). The ECO
  now moves port register clocks toward the mean: 35.2 ps on the flow's
  extraction in run 22, which a sign-off run of a release build has still
  to confirm.
- Pin slew: 20 pins over 320 ps at the slow corner (368.9 ps worst) and 16
  at the fast corner in run 21, at flop outputs and the pins that they
  drive. `repair_design` sizes its repeaters on placement estimates and
  left them; the ECO now buffers every net at 85% of the limit on the
  extracted wires. In run 22 sign-off passes slew at the slow and typical
  corners, and 17 pins of one net that `repair_design` had buffered stay
  over at the fast corner (330.2 ps). The 20% margin now given to that
  `repair_design` is not yet routed.
- The core clock misses its insertion and skew limits on the routed
  layout (449.7 ps largest, 379.6 ps mean, and 115.4 ps, against 350 and
  80, in run 21). Four tree structures were tried (runs 07, 11, 13); eight
  buffer stages of 30 to 40 ps each and two gate levels stand on every
  path. Six of the seven regions spread more than the plan's 40 ps.
- The router's peak memory is 47.8 GB against the 38 GB aim, in the route
  stage and again in the ECO's whole route, and the machine swaps 8 to
  13 GB during both. Neither fewer malloc arenas nor the jemalloc
  allocator lowered it (run 20), nor 8 threads in place of 12 (47.7 GB,
  and 24 min slower with swapping, run 22): the router holds about 41 GB
  once its first pass has covered the block.
- Run time: the whole `make signoff` of run 21 took 5 h 39 min against the
  5-hour aim (synthesis to GDS 3 h 43 min, sign-off 1 h 56 min). Ending the
  route stage after its first pass saved 22 min there, but swapping made
  the first passes of both routes 40 to 50% slower than in run 20.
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
| `make grt`, `make route` | global route with repair, then the detailed router's first pass, whose wires feed the ECO's extraction (`FIRST_ROUTE_END_ITER`) |
| `make eco` | repair on the extracted routed wires in both modes, an incremental global route of the changed nets, then in a session of its own a whole detailed route from those global routes to no violation (up to pass `DRT_END_ITER`), its extraction and the report of both modes |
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
