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

The picture is the routed layout of run 26, the hold repair of run 24's
layout (commit `a6044f2`), drawn by `make layout-picture` from its
final database. The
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

## Run 24, the release run of the mended RTL

Run 24 (`runs/24_release.rst`) is `make signoff` of the RTL with two
defects mended (`094d252`): a merged summary keeps the earlier of the two
timestamps, and a receive FIFO takes the first word after a receive reset
shorter than a receive clock period. It started from a clean checkout
with `build/` empty. Its global route stage stopped on a router error
(GRT-0228), and `make signoff` went on from that stage with `2dd3e4d`,
which turns buffer removal off in the stage's setup repair; every stage
from global route on ran once from that commit. The ECO stage carries its
far-load buffers for slew (`75cd0d2`) and clock slew (`fada7b8`). The
stages took 3 h 4 min to GDS and the sign-off run 1 h 47 min, 4 h 51 min
in all (5 h 18 min of wall time with the stop).

Sign-off ended with `SIGNOFF FAIL`: 25 groups pass. Pin slew now passes
at every corner. Setup is met at every corner in both modes (+7.2 ps),
and hold at the slow and typical corners. Three items miss. Clock slew
fails at 11 register clock pins (69.5 ps against 60 at the typical
corner), and fast-corner hold misses by 8.9 ps at one endpoint in both
modes (open on its pending row). Both lie on registers that the ECO's
port register step moved to other clock nets. The goal on burst latency
is open on its pending row. DRC, routing, LVS, parasitics, equivalence,
the gate-level bench and IR pass. The own checks pass except `make
check-clocks`, which fails on core_clk insertion and skew.

The table below gives run 26's figures, and run 24's for the stages
before the hold repair, which run 26 did not run again. Run 23 (`runs/23_release.rst`),
the release run of `f9ec805` before the RTL was mended, had setup +6.0 ps
and hold +0.6 ps, one register clock pin over the clock slew limit and
16 to 20 pins over the pin slew limit on one net.

## Run 26, the hold repair of the mended RTL's layout

Run 26 (`runs/26_hold_route.rst`) takes run 24's layout through the hold
repair stage of commit `a6044f2` (`make hold-eco`), then fill, GDS, the
full `signoff run` and the own checks, as `make signoff` in run 24's
build folder. The stage repairs hold at the slow, typical and fast
corners on the extracted wires of the swapped layout (four hold cells,
one at `u_events/queue_count[7]`) and routes only the eight nets that the
repair changed, in a scratch design where every other wire near them is
held as a fixed special wire (`flow/eco_hold_route.py`). The router's
checker then runs over the windows on the database; one corner spacing
fault against a held via in the first attempt became an obstruction, and
the second attempt was clean. Every other wire, clock nets included, is
run 24's. The stage took 14 min 6 s (repair 9 min 26 s, route 4 min
40 s).

Sign-off ended with `SIGNOFF OPEN`: 26 groups pass, and `clocks` and
`goals` are open on their pending rows. Routing passes again (5 of 5
items, 0 router violations, 1,368,583 um of wire). Hold is met at every
corner in both modes (+4.2 ps at the fast corner, at an SRAM input and so
an estimate; +10.0 ps typical, +13.1 ps slow), and setup at every corner
(+7.2 ps at the slow corner, as in run 24). Pin slew, port skew (38.5 ps
against 44.4), DRC, LVS, parasitics, equivalence, the gate-level bench
and IR pass, and the own checks pass except `make check-clocks`, whose
figures are run 24's but for the banks' region skew (49.2 ps against
49.1). **The design is not signed off.**

Two figures end worse than in run 24, both from one new wire: the hold
cell's net `u_events/_00130_` runs 18 nm beside the leaf clock net
`clk_level_531_out` on M3, and its coupling raises the clock slew at that
leaf's 11 register pins from 69.466 to 69.588 ps and the banks' region
skew by 0.1 ps. The stage at `HEAD` keeps new wires at least 0.072 um
from clock wires on M3 to M7; on run 24's layout its
route reads 69.468 ps at that pin with the flow's own extraction and
timer, which read run 24's and run 26's sign-off figures to the three
decimals that sign-off prints. That stage has not been through
sign-off.

`make signoff` took 5 h 14 min counted stage by stage (below), over the
5-hour aim: 3 h 6 min of stages and 2 h 8 min of sign-off, against
1 h 47 min of sign-off in run 24. The ECO stage now only extracts after
its route (85 s, against 13 min 48 s with the reports, which are
`make eco-report`), and the hold stage routes eight nets in 4 min 40 s
instead of every net in 1 h 5 min (run 25). The whole route of run 25's
stage stays in `flow/retired/eco_hold_route_whole.tcl`, outside the build;
it runs at commit `d54e2d9`, where it was `flow/eco_hold_route.tcl`.

| Stage | Wall time | Run |
|---|---|---|
| synthesis to the route stage's pass 0 | 1 h 16 min 34 s | 24 |
| ECO repair, route | 17 min 43 s, 1 h 8 min 33 s | 24 |
| ECO extraction | 1 min 25 s | 26, on run 24's ECO database |
| threshold swap | 6 min 35 s | 24 |
| hold repair, hold route | 9 min 26 s, 4 min 40 s | 26 |
| fill, final views, GDS | 59 s | 26 |
| full sign-off run (14 cores) | 2 h 8 min 25 s | 26 |
| `make signoff` to the verdict | 5 h 14 min 20 s | |

## Targets and results

The figures come from run 26, the hold repair of the mended RTL's layout
(commit `a6044f2`), and from run 24 (commit `2dd3e4d`) where a row says
so. SRAM
timing and power rest on the typical-only SRAM models and are estimates.
Rows marked bench come from the testbench runs of that sign-off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func, slow corner | WNS >= 0 | met: +7.2 ps (no failing endpoint at any corner in either mode) | sign-off, run 26 |
| Hold, func and shift, three corners | >= 0 | met: +4.2 ps fast (at an SRAM input, an estimate), +10.0 ps typical, +13.1 ps slow in both modes | sign-off, run 26 |
| Setup and removal, shift | >= 0 | met (setup +257.4 ps at the slow corner) | sign-off, run 26 |
| Lane-words per core cycle | 16 | 16 | bench, saturation run |
| Overflow words at line rate | 0 | 0 | bench, workload and saturation runs |
| Event latency, evt_ready high | <= 16 cycles | 13 worst over all runs | bench |
| Event latency, bursts of short sets | <= 16 cycles, every set | fails: 117 of the burst test's 1,152 sets are dropped at their rule lane with no check and no event (figure 65535, pending), because a rule lane takes one set a four-cycle window and short sets at line rate outrun it; 16 cycles for every set presented | bench, `burst` |
| core_clk insertion delay | 350 ps | 423.6 ps largest, 383.1 ps mean at the slow corner (fails, pending; 310.8 and 272.3 ps at the fast corner) | `make check-clocks`, run 26 |
| core_clk skew | 80 ps | 90.1 ps at the slow corner (fails, pending; 70.8 ps at the fast corner) | `make check-clocks`, run 26 |
| Receive clocks insertion, skew | 350 ps, 80 ps | 185.0 and 213.1 ps largest, 27.5 and 50.6 ps | `make check-clocks`, run 26 |
| core_clk flops behind a clock gate | >= 90% | 97.9% | `make check-clocks`, run 26 |
| SLVT cells | <= 35% | 19.8% | `make check-clocks`, run 26 |
| Port skew | 5% of the period from the mean arrival | met: core_clk 38.5 ps against 44.4 at the slow corner | sign-off, run 26 |
| Clock slew | 60 ps | 69.588 ps at 11 of 30,141 register clock pins at the typical corner (69.466 ps in run 24), worst `u_bank_b1/clock_open`, a register that the ECO's port register step moved to another leaf; the 0.12 ps over run 24 come from one new wire beside that leaf's clock net (fails, pending) | sign-off, run 26 |
| Pin slew | 320 ps | met at every corner in both modes | sign-off, run 26 |
| Capacitance, port buffers | Liberty limits, every port | pass | sign-off, run 26 |
| Global route overflow | 0 | 0 (1,634,867 um) | run 24 |
| Detailed route | 0 violations, router memory <= 38 GB, `make signoff` < 5 h | 0 violations; peak 47.8 GB in the route stage and the ECO's whole route (fails; the hold route 4.3 GB); `make signoff` 5 h 14 min 20 s counted stage by stage, 2 h 8 min 25 s of it sign-off (fails) | runs 24 and 26 |
| DRC | clean | pass | sign-off, run 26 |
| Routing | no opens, shorts or rule violations | pass: 0 rule violations, 0 of 153,548 nets open, 0 shorts, 1,368,583 um of wire | sign-off, run 26 |
| LVS and parasitics | clean | pass (7 of 7 and 3 of 3 items) | sign-off, run 26 |
| Equivalence | pass | pass (6 of 6) | sign-off, run 26 |
| Gate-level bench | pass | 24 of 24 | sign-off, run 26 |
| Scan chains, reset X check, views, floorplan | pass | pass: 17 of 17 chains shift, 0 of 3 control outputs unknown, views and floorplan checks pass; each broken copy fails | own checks, run 26 |
| Line and branch coverage | >= 90% | 99.28% of lines, 98.41% of branches | sign-off, run 26 |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 (two control mutants equivalent) | sign-off, run 26 |
| Die area, aspect | 59,690 to 59,700 um2, 1.45 to 1.55 | 59,696 um2, 1.487 | fixed outline |
| Static IR drop | <= 3% per rail | 1.43% VDD, 1.82% VSS (estimate) | sign-off, run 26 |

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
- The merged summary's timestamp and the receive FIFO after a receive
  reset shorter than a receive clock period, each mended in the RTL with a
  directed test that fails on the old RTL (`summary_merge`,
  `reset_rx_short`).
- Setup and hold at every corner in both modes (sign-off `slack` 39 of
  39), shift removal, pin slew, DRC, routing, LVS, parasitics,
  equivalence, the gate-level bench (24 of 24), capacitance, port
  buffers, power and IR in sign-off (run 26).
- Hold after the ECO's route: a hold repair stage on the extracted wires
  of the swapped layout took fast hold from -8.9 to +4.2 ps with four hold
  cells, and routes only the eight nets that it changed, with every other
  wire held, in 4 min 40 s (run 26).
- Port skew: core_clk 38.5 ps against 44.4 in run 26 (37.9 ps in run 24).
- The ECO stage repairs on the extraction of the route stage's first pass
  and routes every net again in a session of its own: 0 violations after
  pass 7 in 1 h 9 min (run 24). Its far-load buffers took pin slew from
  16 to 20 pins over the limit in run 23 to none.
- The scan enable slew of the clock gate clones: no `SE` pin is over the
  limit in runs 21 and 23 (150 in run 20).
- Views for integration with their own check (`make views`,
  `make check-views`), timing tables from the release run, the trunk plan
  as built and the integration notes.

Open:

- Event latency for bursts of short sets: 117 of the burst test's 1,152
  sets are dropped at their rule lane and get no check and no event, so
  the 16-cycle bound is missed for them (figure 65535, pending). A rule
  lane takes one set a four-cycle window, and short sets at line rate
  outrun it. Every set presented comes out within 16 cycles.
- `make signoff` takes 5 h 14 min counted stage by stage (run 26), over
  the 5-hour aim: the stages take 3 h 6 min and the sign-off run took
  2 h 8 min (1 h 47 min in run 24, 2 h 7 min in run 25), most of it in
  the routing and clock groups, whose last jobs ran one at a time.
- Clock slew: 11 register clock pins over 60 ps at the typical corner in
  run 26 (69.588 ps at `u_bank_b1/clock_open`, 69.466 ps in run 24), on
  registers that the ECO's port register step moved to other clock nets
  (13 in run 24, 3 in run 23). The step checks a move's arrival but not
  the clock pin's slew or the added load of the leaf net. The 0.12 ps
  over run 24 come from the hold stage's new wire beside the leaf clock
  net; the clock keep-out of the stage at `HEAD` has not been signed off.
  It is in signoff/pending.
- The core clock misses its insertion and skew limits on the routed
  layout (423.6 ps largest, 383.1 ps mean, and 90.1 ps, against 350 and
  80, in runs 24 and 26). Four tree
  structures were tried (runs 07, 11, 13); eight buffer stages of 30 to
  40 ps each and two gate levels stand on every path. All seven regions
  spread more than the plan's 40 ps (the banks 49.2 ps in run 26, 49.1 ps
  in run 24, to lane group B0's 85.7 ps). On the flow's
  extraction of run 23, eleven regional gate clones of lane group B0 and
  the rule region read 167 to 185 ps of slew at their clock pins: one
  H-tree leaf buffer drives them from 25 um away. Sign-off judges clock
  slew at register clock pins only, so it does not see this; it is the
  next lever on the insertion delay and the skew of those regions.
- The router's peak memory is 47.8 GB against the 38 GB aim, in the route
  stage and the ECO's whole route (runs 21, 23 and 24), and the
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
| `make eco` | repair on the extracted routed wires in both modes, an incremental global route of the changed nets, then in a session of its own a whole detailed route from those global routes to no violation (up to pass `DRT_END_ITER`), and its extraction |
| `make eco-report` | both modes on the ECO's extraction, and the port register clocks after its route (not needed by the layout) |
| `make swap` | LVT to SLVT swaps on the failing setup paths of the routed ECO database, with the wires kept |
| `make hold-eco` | hold repair at the slow, typical and fast corners on the extracted wires of the swapped layout, then a route of the changed nets alone with every other wire held and new wires kept away from clock wires (`flow/eco_hold_route.py`), checked by the router's checker over their windows |
| `make hold-report` | extraction after the hold repair and the report of both modes at three corners, with the hold slack at each register that the port register step moved (not needed by the layout) |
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
