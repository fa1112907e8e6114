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
review finding or a failing test. The four changes since freeze came from
failing directed tests: a short core reset across an APB transfer, bursts
of short sets beyond the 16-cycle event bound, the timestamp of a merged
summary, and the first word after a receive reset shorter than a receive
clock period.

The picture is the routed layout of run 23, the release run of commit
`f9ec805`, drawn by `make layout-picture` from its final database. The
eight history SRAMs (HA0 to HB3) and the four queue macros (Q0 to Q3)
stand in the row along the bottom edge. The lane groups, the rule region,
the event region and the registers fill the rows above, each cell coloured
by its region. The thick black line is the core_clk trunk from its pin in
the southwest corner to the centre, the thin lines are the H-tree, and the
small squares are the clones of the regional clock gates.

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

## Run 23, the release run of `f9ec805`

Run 23 (`runs/23_release.rst`) is `make signoff` of commit `f9ec805` from
a clean checkout with `build/` empty. Against release 1.0 it carries two
steps in the ECO stage: registers on port paths move between nets of
their own buffered clock subtree toward the mean core_clk arrival
(`flow/eco_port_clock.tcl`, `6c98f7d`), and nets at 85% of the 320 ps slew
limit on the routed extraction get a buffer beside their driver, after a
`repair_design` with the 20% margin of the earlier repairs (`cf30792`).
Synthesis to GDS took 2 h 52 min and the sign-off run 1 h 55 min, so the
whole `make signoff` took 4 h 47 min to its verdict.

Sign-off ended with `SIGNOFF FAIL`: 26 groups pass. Port skew now passes
(37.2 ps against 44.4), so `clocks` failed on its pending row, which has
been removed since, and on one register clock pin at 71.2 ps against 60 at
the typical corner (53.5 ps in run 21). `electrical` stays open on pin
slew: 16 to 20 pins over, all loads of one net in the event region that a
strong buffer drives from 20 um away (336.5 ps worst). Setup and hold are
met at every corner in both modes, and DRC, routing, LVS, parasitics,
equivalence, the gate-level bench and IR pass. The own checks pass except
`make check-clocks`, which fails on core_clk insertion and skew. **The
design is not signed off.**

Two ECO changes after `f9ec805` answer the two misses; neither has been
through a route:

- `75cd0d2`: a net at 85% of the slew limit whose driver is already a
  strong buffer gets a second buffer at the centroid of its loads over
  10 um away. On run 23's pass-0 route the repaired netlist then reads 0
  slew violations on estimates (26 before), with setup and hold as before.
- `fada7b8`: a register clock pin over 60 ps at the slow corner on the
  extraction gets a clock buffer at the centroid of the leaf net's loads
  over 30 um from the leaf buffer. On run 23's pass-0 route that is the
  one synchronizer flop that sign-off found, 95 um from its leaf buffer
  (76.0 ps at the slow corner there; no other register clock pin over
  56.5 ps); with both changes the repaired netlist reads setup +10.0 ps
  and fast hold +12.0 ps on estimates, as in run 23.

Both misses are in signoff/pending until a release run shows them passing.

The table below gives run 23's figures.

## Targets and results

The figures come from run 23, the release run of commit `f9ec805`. SRAM
timing and power rest on the typical-only SRAM models and are estimates.
Rows marked bench come from the testbench runs of that sign-off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func, slow corner | WNS >= 0 | met: +6.0 ps (no failing endpoint at any corner in either mode) | sign-off, run 23 |
| Hold, func and shift, three corners | >= 0 | met: +0.6 ps at the fast corner, +9.5 ps typical, +18.2 ps slow, in both modes | sign-off, run 23 |
| Setup and removal, shift | >= 0 | met (setup +295.9 ps at the slow corner) | sign-off, run 23 |
| Lane-words per core cycle | 16 | 16 | bench, saturation run |
| Overflow words at line rate | 0 | 0 | bench, workload and saturation runs |
| Event latency, evt_ready high | <= 16 cycles | 12 worst over all runs | bench |
| Event latency, bursts of short sets | <= 16 cycles, every set | fails: 117 of the burst test's 1,152 sets are dropped at their rule lane with no check and no event (figure 65535, pending), because a rule lane takes one set a four-cycle window and short sets at line rate outrun it; 16 cycles for every set presented | bench, `burst` |
| core_clk insertion delay | 350 ps | 438.2 ps largest, 384.1 ps mean at the slow corner (fails, pending; 326.2 and 272.6 ps at the fast corner) | `make check-clocks`, run 23 |
| core_clk skew | 80 ps | 102.1 ps at the slow corner (fails, pending; 85.7 ps at the fast corner) | `make check-clocks`, run 23 |
| Receive clocks insertion, skew | 350 ps, 80 ps | 187.3 and 207.3 ps largest, 27.5 and 45.5 ps | `make check-clocks`, run 23 |
| core_clk flops behind a clock gate | >= 90% | 97.9% | `make check-clocks`, run 23 |
| SLVT cells | <= 35% | 20.8% | `make check-clocks`, run 23 |
| Port skew | 5% of the period from the mean arrival | met: core_clk 37.2 ps against 44.4 at the slow corner (0 of 143 port registers over); receive clocks 14.6 and 23.7 ps against 50 | sign-off, run 23 |
| Clock slew | 60 ps | 71.2 ps at 1 of 30,125 register clock pins at the typical corner, the first stage of a read pointer synchronizer in lane group B1, 95 um from its leaf buffer (fails; 53.5 ps at the same pin in run 21) | sign-off, run 23 |
| Pin slew | 320 ps | 18, 16 and 20 pins over at the slow, typical and fast corners, all loads of one event-region net that a BUFx6f drives from 20 um away, 336.5 ps worst (fails, pending) | sign-off, run 23 |
| Capacitance, port buffers | Liberty limits, every port | pass | sign-off, run 23 |
| Global route overflow | 0 | 0 (1,630,451 um) | run 23 |
| Detailed route | 0 violations, router memory <= 38 GB, `make signoff` < 5 h | ECO's whole route: 0 after pass 5 in 1 h 6 min (pin access 6 min); peak 47.7 GB in both route sessions (fails); `make signoff` 4 h 47 min (synthesis to GDS 2 h 52 min, sign-off 1 h 55 min), met | run 23 |
| DRC | clean | pass | sign-off, run 23 |
| Routing | no opens, shorts or rule violations | pass: 0 of 152,887 nets open, 0 shorts, 1,369,697 um of wire | sign-off, run 23 |
| LVS and parasitics | clean | pass (7 of 7 and 3 of 3 items) | sign-off, run 23 |
| Equivalence | pass | pass (6 of 6) | sign-off, run 23 |
| Gate-level bench | pass | 24 of 24 | sign-off, run 23 |
| Scan chains, reset X check, views, floorplan | pass | pass: 17 of 17 chains shift, 0 of 3 control outputs unknown, views and floorplan checks pass; each broken copy fails | own checks, run 23 |
| Line and branch coverage | >= 90% | 99.27% of lines, 98.39% of branches | sign-off, run 23 |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 (two control mutants equivalent) | sign-off, run 23 |
| Die area, aspect | 59,690 to 59,700 um2, 1.45 to 1.55 | 59,696 um2, 1.487 | fixed outline |
| Static IR drop | <= 3% per rail | 1.48% VDD, 1.40% VSS (estimate) | sign-off, run 23 |

## What is closed and open

Closed:

- Specification, interface and review table, with every review finding and
  its covering test or run.
- The RTL at `RULE_ENGINES` 8 with the reference model and a testbench of
  twelve runs that hold twenty tests, among them directed tests for a
  short core reset across an APB transfer, a former's two record registers
  full, a cut-short block, a run of exactly 65,535 sets, re-arming during a
  flush, bursts of short sets, the timestamp of a merged summary and a
  receive reset shorter than a receive clock period. Line and branch
  coverage and mutants run in CI.
- Constraints for both modes. In shift mode the reset pins are held high,
  as the test procedure does, and the scan flops' D pins stay timed.
- The clock built to the revised trunk plan: local gates split into clones
  as the last level above their flops, regional gates as clone sets on
  their one enable, an SLVT trunk to the centre and a four-way H-tree, with
  no balancing buffers.
- Setup and hold at every corner in both modes, shift removal, DRC,
  routing, LVS, parasitics, equivalence, the gate-level bench (24 of 24),
  capacitance, port buffers, power and IR in sign-off (run 23, the
  release run; also run 21).
- Port skew: core_clk 37.2 ps against 44.4 in run 23 (46.2 ps in run 21),
  after the ECO's port register step moved three event-region registers
  toward the mean arrival.
- The ECO stage repairs on the extraction of the route stage's first pass
  and routes every net again in a session of its own: 0 violations after
  pass 5 in 1 h 6 min, fast hold from -37.0 to +0.6 ps (run 23).
- Run time: the whole `make signoff` of run 23 took 4 h 47 min, under the
  5-hour aim (5 h 39 min in run 21, whose route passes ran 40 to 50% longer).
- The scan enable slew of the clock gate clones: no `SE` pin is over the
  limit in runs 21 and 23 (150 in run 20).
- Views for integration with their own check (`make views`,
  `make check-views`), timing tables from the release run, the trunk plan
  as built and the integration notes.

Open:

- Pin slew: 18, 16 and 20 pins over 320 ps at the slow, typical and fast
  corners in run 23 (336.5 ps worst), all loads of `u_events/net13471`,
  which a BUFx6f drives from 20 um away. The ECO's slew step left nets
  that a strong buffer already drives; `75cd0d2` splits such a net's far
  loads off to a buffer at their centroid, not yet routed. The misses of
  runs 21 and 22 (flop outputs, and one net that `repair_design` had
  buffered) are not over in run 23.
- Clock slew: one register clock pin at 71.2 ps against 60 at the
  typical corner in run 23 (53.5 ps in run 21), a synchronizer flop that
  the stock tree of rxb_clk put 95 um from its leaf buffer. The ECO now
  gives such a pin a clock buffer near it, not yet routed.
- The core clock misses its insertion and skew limits on the routed
  layout (438.2 ps largest, 384.1 ps mean, and 102.1 ps, against 350 and
  80, in run 23; 449.7, 379.6 and 115.4 ps in run 21). Four tree
  structures were tried (runs 07, 11, 13); eight buffer stages of 30 to
  40 ps each and two gate levels stand on every path. All seven regions
  spread more than the plan's 40 ps (the banks 43.9 ps). On the flow's
  extraction of run 23, eleven regional gate clones of lane group B0 and
  the rule region read 167 to 185 ps of slew at their clock pins: one
  H-tree leaf buffer drives them from 25 um away. Sign-off judges clock
  slew at register clock pins only, so it does not see this; it is the
  next lever on the insertion delay and the skew of those regions.
- The router's peak memory is 47.7 GB against the 38 GB aim, in the route
  stage and again in the ECO's whole route (runs 21 and 23), and the
  machine swaps 8 to 13 GB during both. Neither fewer malloc arenas nor the jemalloc
  allocator lowered it (run 20), nor 8 threads in place of 12 (47.7 GB,
  and 24 min slower with swapping, run 22): the router holds about 41 GB
  once its first pass has covered the block.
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
