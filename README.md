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

The picture is the routed layout of run 25, the hold repair of run 24's
layout (commit `d54e2d9`), drawn by `make layout-picture` from its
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

The table below gives run 25's figures, and run 24's for the stages
before the hold repair, which run 25 did not run again. Run 23 (`runs/23_release.rst`),
the release run of `f9ec805` before the RTL was mended, had setup +6.0 ps
and hold +0.6 ps, one register clock pin over the clock slew limit and
16 to 20 pins over the pin slew limit on one net.

## Run 25, the hold repair of the mended RTL's layout

Run 25 (`runs/25_hold_eco.rst`) takes run 24's layout through the hold
repair stage (`make hold-eco`, commit `d54e2d9`), then fill, GDS, the
full `signoff run` and the own checks, as `make signoff` in run 24's
build folder. The stage repairs hold at the slow, typical and fast
corners on the extracted wires of the swapped layout (four hold cells,
one at `u_events/queue_count[7]`) and routes every net again from the
global routes: 0 violations after pass 5 in 1 h 5 min. Routing on the
kept wires stopped on DRT-1231, which the run record explains.

Sign-off ended with `SIGNOFF FAIL`: 25 groups pass and `slack` passes
39 of 39 items. Hold is now met at
every corner in both modes (+3.8 ps at the fast corner, +8.9 ps typical,
+11.9 ps slow), and setup at every corner (+4.4 ps at the slow corner,
against +7.2 ps in run 24). Clock slew stays open on its pending row
(69.6 ps at 11 register clock pins at the typical corner), and so does the
burst goal on its own row. `routing` fails on one place that run 24 did not have:
sign-off's router-rule check reads an M4 spacing and end-of-line
keep-out fault between the VDD grid and one net of lane group A1
(`u_group_a1/g_lane[2].u_decoder/_0336_`), which the stage's route left
and sign-off's DRC deck passes. Pin slew, port skew (38.7 ps against
44.4), DRC, LVS, parasitics, equivalence, the gate-level bench and IR
pass, and the own checks pass except `make check-clocks`.
**The design is not signed off.** No ECO script or patch stands apart
from the flow's stages, which `make signoff` runs.

The stage adds about 1 h 27 min to `make signoff` (repair 8 min, route
1 h 6 min, extraction and report 13 min), so a whole run from a clean
checkout is estimated at 6 h 19 min (run 24's 4 h 51 min plus these),
over the 5-hour aim. No whole run with the stage has been made.

## Targets and results

The figures come from run 25, the hold repair of the mended RTL's layout
(commit `d54e2d9`), and from run 24 (commit `2dd3e4d`) where a row says
so. SRAM
timing and power rest on the typical-only SRAM models and are estimates.
Rows marked bench come from the testbench runs of that sign-off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func, slow corner | WNS >= 0 | met: +4.4 ps (no failing endpoint at any corner in either mode) | sign-off, run 25 |
| Hold, func and shift, three corners | >= 0 | met: +3.8 ps fast, +8.9 ps typical, +11.9 ps slow in both modes | sign-off, run 25 |
| Setup and removal, shift | >= 0 | met (setup +253.1 ps at the slow corner) | sign-off, run 25 |
| Lane-words per core cycle | 16 | 16 | bench, saturation run |
| Overflow words at line rate | 0 | 0 | bench, workload and saturation runs |
| Event latency, evt_ready high | <= 16 cycles | 13 worst over all runs | bench |
| Event latency, bursts of short sets | <= 16 cycles, every set | fails: 117 of the burst test's 1,152 sets are dropped at their rule lane with no check and no event (figure 65535, pending), because a rule lane takes one set a four-cycle window and short sets at line rate outrun it; 16 cycles for every set presented | bench, `burst` |
| core_clk insertion delay | 350 ps | 421.6 ps largest, 382.0 ps mean at the slow corner (fails, pending; 310.1 and 271.4 ps at the fast corner) | `make check-clocks`, run 25 |
| core_clk skew | 80 ps | 89.4 ps at the slow corner (fails, pending; 71.1 ps at the fast corner) | `make check-clocks`, run 25 |
| Receive clocks insertion, skew | 350 ps, 80 ps | 186.1 and 211.7 ps largest, 28.6 and 49.4 ps | `make check-clocks`, run 25 |
| core_clk flops behind a clock gate | >= 90% | 97.9% | `make check-clocks`, run 25 |
| SLVT cells | <= 35% | 19.8% | `make check-clocks`, run 25 |
| Port skew | 5% of the period from the mean arrival | met: core_clk 38.7 ps against 44.4 at the slow corner | sign-off, run 25 |
| Clock slew | 60 ps | 69.6 ps at 11 of 30,141 register clock pins at the typical corner, worst `u_bank_b1/clock_open`, a register that the ECO's port register step moved to another leaf (fails, pending) | sign-off, run 25 |
| Pin slew | 320 ps | met at every corner in both modes | sign-off, run 25 |
| Capacitance, port buffers | Liberty limits, every port | pass | sign-off, run 25 |
| Global route overflow | 0 | 0 (1,634,867 um; run 25 kept these global routes and added 8 nets') | run 24 |
| Detailed route | 0 violations, router memory <= 38 GB, `make signoff` < 5 h | hold stage's whole route: 0 after pass 5 in 1 h 5 min, peak 47.8 GB (fails; the ECO's whole route of run 24 also 47.8 GB); `make signoff` with the hold stage estimated at 6 h 19 min (fails): run 24's 4 h 51 min of stages and sign-off plus run 25's 1 h 27 min for the stage, not measured in one run | runs 24 and 25 |
| DRC | clean | pass | sign-off, run 25 |
| Routing | no opens, shorts or rule violations | fails: one M4 spacing and end-of-line keep-out fault between VDD and `u_group_a1/g_lane[2].u_decoder/_0336_` at (132.303, 164.445) um; 0 of 153,548 nets open, 0 shorts, 1,368,473 um of wire | sign-off, run 25 |
| LVS and parasitics | clean | pass (7 of 7 and 3 of 3 items) | sign-off, run 25 |
| Equivalence | pass | pass (6 of 6) | sign-off, run 25 |
| Gate-level bench | pass | 24 of 24 | sign-off, run 25 |
| Scan chains, reset X check, views, floorplan | pass | pass: 17 of 17 chains shift, 0 of 3 control outputs unknown, views and floorplan checks pass; each broken copy fails | own checks, run 25 |
| Line and branch coverage | >= 90% | 99.28% of lines, 98.41% of branches | sign-off, run 25 |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 (two control mutants equivalent) | sign-off, run 25 |
| Die area, aspect | 59,690 to 59,700 um2, 1.45 to 1.55 | 59,696 um2, 1.487 | fixed outline |
| Static IR drop | <= 3% per rail | 1.43% VDD, 1.81% VSS (estimate) | sign-off, run 25 |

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
  39), shift removal, pin slew, DRC, LVS, parasitics, equivalence, the
  gate-level bench (24 of 24), capacitance, port buffers, power and IR in
  sign-off (run 25).
- Hold after the ECO's route: a hold repair stage on the extracted wires
  of the swapped layout, with a whole route from the global routes, took
  fast hold from -8.9 to +3.8 ps with four hold cells (run 25).
- Port skew: core_clk 38.7 ps against 44.4 in run 25 (37.9 ps in run 24).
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
- Routing: sign-off's router-rule check fails on one M4 spacing and
  end-of-line keep-out fault between the VDD grid and
  `u_group_a1/g_lane[2].u_decoder/_0336_`, which the hold stage's route
  left (run 25; run 24's route passed). The router counted no violation,
  and sign-off's DRC deck passes. Not mended: routing that net again on
  the routed database meets the DRT-1231 stops of a route on kept wires.
- `make signoff` with the hold stage is estimated at 6 h 19 min, over the
  5-hour aim, since the stage routes every net a second time (1 h 5 min).
- Clock slew: 11 register clock pins over 60 ps at the typical corner in
  run 25 (69.6 ps at `u_bank_b1/clock_open`), on registers that the ECO's
  port register step moved to other clock nets (13 in run 24, 3 in run
  23). The step checks a move's arrival but not the clock pin's slew or
  the added load of the leaf net. It is in signoff/pending.
- The core clock misses its insertion and skew limits on the routed
  layout (421.6 ps largest, 382.0 ps mean, and 89.4 ps, against 350 and
  80, in run 25; 423.6, 383.1 and 90.1 ps in run 24). Four tree
  structures were tried (runs 07, 11, 13); eight buffer stages of 30 to
  40 ps each and two gate levels stand on every path. All seven regions
  spread more than the plan's 40 ps (the banks 49.7 ps in run 25). On the flow's
  extraction of run 23, eleven regional gate clones of lane group B0 and
  the rule region read 167 to 185 ps of slew at their clock pins: one
  H-tree leaf buffer drives them from 25 um away. Sign-off judges clock
  slew at register clock pins only, so it does not see this; it is the
  next lever on the insertion delay and the skew of those regions.
- The router's peak memory is 47.8 GB against the 38 GB aim, in the route
  stage, the ECO's whole route and the hold stage's (runs 21, 23 to 25), and the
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
| `make hold-eco` | hold repair at the slow, typical and fast corners on the extracted wires of the swapped layout, then a whole route from the global routes, in which only the changed nets' are new, and its extraction and the report of both modes |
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
