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

The picture is the routed layout of run 15 (`doc/layout.png`, made by
`make layout-picture` from the final database). The eight history SRAMs
(HA0 to HB3) and the four queue macros (Q0 to Q3) stand in the row along
the bottom edge. The lane groups, the rule region, the event region and
the registers fill the rows above, each cell coloured by its region. The
thick black line is the core_clk trunk from its pin in the southwest
corner to the centre, the thin lines are the H-tree, and the small squares
are the clones of the regional clock gates.

![Routed design](doc/layout.png)

The specification is `doc/specification.rst`, the ports and registers are
in `doc/interface.rst`, the design review is `doc/design_review.rst`, the
clock trunk plan is `doc/trunk_plan.rst`, and notes for chip integration
are in `doc/integration.rst`, and timing by mode and corner is in
`doc/timing.rst`. Runs are recorded in `runs/`, with their
table in `runs/index.rst`.

## Targets and results

The last sign-off run is run 15 (`runs/15_eco_signoff.rst`): the rebuilt
clock tree routed in detail, the post-route ECO, fill and GDS, judged by
`signoff run --record` in both modes at the slow, typical and fast
corners, and the own checks on the same layout. Its layout was built by
the flow of commit `8f10542` up to detailed route and `9eceee6` for the
ECO, in a build folder that already held run 13's placement, not from a
clean checkout. The threshold swap stage (`make swap`) came after it and
is not in this layout. SRAM timing and power rest on the typical-only
SRAM models and are estimates. Rows marked bench or CI come from the
sign-off of the sources at this commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func, slow corner | WNS >= 0 | -13.5 ps, 6 of 66,636 endpoints, 32.7 ps in all (run 10: -65.2 ps); -3.7 ps with the swap stage on the same database | sign-off, run 15 |
| Hold, func and shift, three corners | >= 0 | met, +1.1 ps worst at the fast corner (run 10: -40.9 ps on 326) | sign-off, run 15 |
| Setup and removal, shift | >= 0 | met (run 10: -624.5 and -104.1 ps) | sign-off, run 15 |
| Hold cells | a small fraction of 27,351 | 11,972 | run 15 |
| Lane-words per core cycle | 16 | 16 | bench, saturation run |
| Overflow words at line rate | 0 | 0 | bench, workload and saturation runs |
| Event latency, evt_ready high | <= 16 cycles | 13 worst over all runs | bench |
| Event latency, bursts of short sets | <= 16 cycles | 16 | bench, `burst` |
| core_clk insertion delay | 350 ps | 435.2 ps largest, 383.8 ps mean at the slow corner (fails; run 11: 591.7 ps) | `make check-clocks`, run 15 |
| core_clk skew | 80 ps | 102.8 ps at the slow corner (fails; run 11: 80.4 ps) | `make check-clocks`, run 15 |
| Receive clocks insertion, skew | 350 ps, 80 ps | 187.7 and 206.9 ps largest, 30.4 and 44.9 ps | `make check-clocks`, run 15 |
| core_clk flops behind a clock gate | >= 90% | 97.9% | `make check-clocks`, run 15 |
| SLVT cells | <= 35% | 21.2% | `make check-clocks`, run 15 |
| Clock slew, clock checks | 60 ps | pass (run 10: 118.0 ps on 136 pins) | sign-off, run 15 |
| Pin slew | 320 ps | 606.4 ps on 107 to 157 clock gate `SE` pins (scan enable nets) | sign-off, run 15 |
| Input ports buffered | every port | every port | sign-off, run 15 |
| Global route overflow | 0 | 0 (34.4% of the resources) | run 15 |
| Detailed route | 0 violations, router memory <= 38 GB, `make signoff` < 5 h | 0 after pass 5 in 67 min, peak 47.7 GB; 0 after the ECO's route | run 15 |
| DRC, LVS | clean | pass | sign-off, run 15 |
| Equivalence, gate-level bench | pass | pass | sign-off, run 15 |
| Scan chains, reset X check, views, floorplan | pass | pass: 17 of 17 chains shift, 0 of 3 control outputs unknown, views within 1 ps of flat timing | own checks, run 15 |
| Line and branch coverage | >= 90% | 99.27% of lines, 98.39% of branches | CI |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | CI, sign-off run 15 |
| Die area, aspect | 59,690 to 59,700 um2, 1.45 to 1.55 | 59,696 um2, 1.487 | fixed outline |
| Static IR drop | <= 3% per rail | 1.47% VDD, 1.40% VSS (estimate) | sign-off, run 15 |

The design is not signed off. Sign-off run 15 ended with `SIGNOFF FAIL`
(25 checks passed): slack failed on its setup miss and on two pending
rows for hold that nothing failed any more (both rows are now removed, so
the same layout would read `SIGNOFF OPEN`), and electrical stayed open on
the scan enable slew. Lock was not applicable, since the run was made
from a checkout without the locked limits beside it.
Each item that it failed, and each own check that failed, stands in
`signoff/pending` with its figure and cause.

## What is closed and open

Closed:

- Specification, interface and review table, with every review finding and
  its covering test or run, including the findings from reading the first
  layouts (C1 to C10) and from a review of the revised clock plan (V1 to V9).
- The RTL at `RULE_ENGINES` 8 with the reference model and a testbench of
  twelve runs that hold eighteen tests, among them directed tests for a
  short core reset across an APB transfer, a former's two record registers
  full, a cut-short block, a run of exactly 65,535 sets, re-arming during a
  flush and bursts of short sets. Line and branch coverage and mutants run
  in CI.
- Constraints for both modes. In shift mode the reset pins are held high,
  as the test procedure does, and the scan flops' D pins stay timed. Shift
  setup and removal pass.
- The clock rebuilt to the revised trunk plan: local gates split into
  clones as the last level above their flops, regional gates as clone sets
  on their one enable, stand-in buffers for missing levels, an SLVT trunk
  to the centre and a four-way H-tree; no balancing buffers.
- Hold: repaired in one session per mode at three corners, again at
  global route and in the post-route ECO, which now reads the constraints
  on the extracted wires. Hold meets at every corner in both modes with
  11,972 hold cells.
- Detailed routing of the rebuilt layout in about an hour at 12 threads to
  no violation, and the post-route ECO's incremental route to no
  violation (run 15).
- Views for integration with their own check (`make views`,
  `make check-views`), timing tables from the sign-off run
  (`doc/timing.rst`), the trunk plan as built and the integration notes.

Open:

- Setup misses by 13.5 ps on 6 endpoints after the ECO. The ECO's repair
  judges the nets it changes on placement estimates, and their routes took
  15.2 ps. The new swap stage recovers 9.8 ps of it on the same database
  without touching a wire; the last 3.7 ps are local gate enables in the
  event region.
- Scan enable slew: 107 to 157 clock gate `SE` pins over 320 ps, on nets
  of about 120 loads whose routed RC (up to 16.7 kohm of wire on one net)
  the placement estimate does not show. The fanout of the scan enable tree
  needs a bound where the clone gates are made.
- The core clock misses its insertion and skew limits on the routed
  layout (435.2 and 102.8 ps against 350 and 80). Four tree structures
  were tried (runs 07, 11, 13); eight buffer stages of 30 to 40 ps each and
  two gate levels stand on every path.
- The router's peak memory is 47.7 GB against the 38 GB aim, and a whole
  `make signoff` takes about 6 hours (synthesis to GDS about 3 h 40 min,
  sign-off 2 h 19 min at 12 cores), so it has not been run from a clean
  checkout.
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
