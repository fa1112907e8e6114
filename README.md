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

The picture is the routed design of run 11, M2 (blue), M3 (red) and M4
(green), from its GDS (`doc/layout.png`, made by `make layout-picture`,
flow commit `b706deb`). It shows the first clock tree, not the rebuilt one
of run 13, which has not been routed yet. The eight history SRAMs and the
four queue macros stand in the row along the bottom edge (white); the lane
groups, the rule region and the event region fill the rows above.

![Routed design](doc/layout.png)

The specification is `doc/specification.rst`, the ports and registers are
in `doc/interface.rst`, the design review is `doc/design_review.rst`, the
clock trunk plan is `doc/trunk_plan.rst`, and notes for chip integration
are in `doc/integration.rst`. Runs are recorded in `runs/`, with their
table in `runs/index.rst`.

## Targets and results

The last full sign-off run is run 10 (`runs/10_full_signoff.rst`), on the
first-pass layout of run 09 with the first clock tree (flow commit
`e9252dd`, tree of `ca284f7`); its figures are in `runs/signoff.csv`. The
RTL, the constraints and the clock tree have changed since. Rows marked
run 13 come from the rebuilt clock stage up to global route (this commit's
flow), on placement and global-route estimates, and rows marked bench or
CI from the sign-off of the sources at this commit. SRAM timing and power
rest on the typical-only SRAM models and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func, slow corner | WNS >= 0 | -65.2 ps, 105 endpoints (run 10); run 13: -0.5 ps after the tree, -33.1 ps at global route (second pass, TNS -388.7 ps) | sign-off run 10; run 13 |
| Hold, func and shift | >= 0 | -40.9 ps fast, 326 SRAM input endpoints (run 10); run 13: 13,097 hold cells (27,351 in run 09), second pass 11,830 hold cells and -158.8 ps at global route, not yet analysed | sign-off run 10; run 13 |
| Setup and removal, shift | >= 0 | run 10 missed at the reset pins (-624.5 and -104.1 ps); the shift constraints now hold the reset pins high, as the test procedure does, and `signoff --early` passes on them; not yet re-timed on a layout | run 10; `signoff --early`, run 13 |
| Lane-words per core cycle | 16 | 16 | bench, saturation run |
| Overflow words at line rate | 0 | 0 | bench, workload and saturation runs |
| Event latency, evt_ready high | <= 16 cycles | 13 worst over all runs | bench |
| Event latency, bursts of short sets | <= 16 cycles | 16 (18 before the rule lane drop rule) | bench, `burst` |
| core_clk insertion delay | 350 ps | 591.7 ps on run 11's layout (sign-off measure); about 400 ps for the rebuilt tree (placement estimate) (fails) | `make check-clocks`, run 11; run 13 |
| core_clk skew | 80 ps | 80.4 ps on run 11's layout; about 80 ps for the rebuilt tree (placement estimate) (fails) | `make check-clocks`, run 11; run 13 |
| Clock slew | 60 ps | 118.0 ps on 136 clock pins (run 10) | sign-off, run 10 |
| Receive clocks insertion, skew | 350 ps, 80 ps | 218.7 and 218.8 ps mean, 22.1 and 45.1 ps | `make check-clocks`, run 11 |
| core_clk flops behind a clock gate | >= 90% | 97.9% | `make check-clocks`, run 11 |
| SLVT share of cells | <= 35% | 15.3% (run 11); about 23% with the rebuilt tree | run 11; run 13 |
| Global route overflow | 0 | 0 (34.4% of the resources, first pass) | run 13 |
| Detailed route violations | 0 | 0 after pass 7 (run 11); the rebuilt tree is not yet routed | run 11 |
| DRC, LVS, route check | clean | clean on run 11's layout | `signoff --only drc,lvs,routing`, run 11 |
| Line and branch coverage | >= 90% | 99.27% of lines, 98.39% of branches | CI |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | CI |
| Synthesized cells | 125,000 planned | 128,214 placed cells after scan and input buffers | run 13 |
| Die area, aspect | 59,690 to 59,700 um2, 1.45 to 1.55 | 59,696 um2, 1.487 | fixed outline |
| Static IR drop | <= 3% per rail | 1.39% VDD, 1.25% VSS (estimate) | sign-off, run 10 |
| Power, workload at typical | none | 61.4 mW, 54.6 of it in the SRAMs (estimate) | sign-off, run 10 |

The design is not signed off. The last full `signoff run` (run 10) ends
SIGNOFF FAIL, and every failing item stands in `signoff/pending` with its
figure, which a new run of the rebuilt layout will replace.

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
  as the test procedure does, and the scan flops' D pins stay timed.
- The clock rebuilt to the revised trunk plan (run 13): local gates split
  into clones as the last level above their flops, regional gates as clone
  sets on their one enable, stand-in buffers for missing levels, an SLVT
  trunk to the centre and a four-way H-tree; no balancing buffers. Scan
  chains stitched within a clock region; input ports buffered; hold
  repaired at three corners in both modes (13,097 cells, half of before).
- The own clock check times the clock as sign-off does (its mean equals
  sign-off's `clock_latency` on run 11's layout to 0.1 ps) and checks the
  clone sets and both gate levels.
- An ECO stage on the routed database (`make eco`), and the views for
  integration with their own check (`make views`, `make check-views`).

Open:

- The clock misses its limits: about 400 ps of insertion on the rebuilt
  tree against 350, and about 80 ps of skew, most of it at the history SRAM
  pins behind their single bank gates (run 13, placement estimate). Eight
  buffer stages and two gate levels lie on every path; fewer stages and
  pulling the far lane group logic inward are the next levers.
- Timing at global route (run 13): setup -33.1 ps and hold -158.8 ps after repair on global-route estimates (second pass; the first read -49.6 and -38.0 ps), so detailed routing was not started. The hold cells are mostly
  on the receive data inputs, which are timed at the pins against a receive
  tree of about 200 ps.
- The rebuilt layout has not been routed in detail, so no sign-off run
  covers it. Detailed routing of the first layout took 2 h 57 min and
  46 GB at 12 threads; the ECO stage's trial on that layout showed that an
  incremental route reworks every net (pin access 24 minutes and the first
  pass 10% through after 9 minutes at 4 threads, when it was stopped).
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
| `make final`, `make gds` | fill, final database, DEF and netlist, then the GDS streamed with KLayout |
| `make check-clocks` | insertion, skew per clock and region at the slow and fast corners, the built tree against the plan, gated and SLVT shares, utilization |
| `make views`, `make check-views` | LEF abstract, Liberty models and SPEF per corner, netlist and mode SDCs, and their check against flat timing |
| `make scan-shift`, `make scan-shift-fails` | every scan chain traced and shifted on the final netlist, and on a broken copy |
| `make reset-xcheck`, `make reset-xcheck-fails` | four-state reset simulation of the final netlist in Icarus, and of a broken copy |
| `make flow-report` | setup timing of both modes at the slow corner on the placed database |
| `make picture` | `doc/placement.png` from the placed database (generated file) |
| `make layout-picture` | `doc/layout.png` from the final GDS (generated file) |

Needed on the machine: OpenROAD and OpenROAD-flow-scripts (with `FLOW_HOME`
set), Yosys, Verilator, Icarus Verilog, KLayout, and the `signoff` command,
which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts
as signed off; this design has not reached it.
