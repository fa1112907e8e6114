# Anatase-LTC

Anatase-LTC records and checks PCIe Gen5 x8 link training for a protocol
analyzer. It decodes every ordered set on the sixteen lanes of both link
directions, checks each set against a programmable rule table, keeps a
run-length history of every lane in eight SRAM banks, and streams rule
violations to the analyzer's trigger logic over a 64-bit valid/ready port.
It is one flat block, `anatase_ltc`, in ASAP7 at a 1.125 GHz core clock,
with two 1.0 GHz receive clocks and a 100 MHz APB clock.

The RTL is frozen. The outline is a core of 293.65 x 196.02 um in a die of
297.97 x 200.34 um (53% utilization at the floorplan). A later RTL change
needs a reason from a report, a review finding or a failing test.

The picture is the routed design, M2 (blue), M3 (red) and M4 (green), from
the GDS of run 11 (`doc/layout.png`, made by `make layout-picture`, flow
commit `b706deb`), whose detailed route is clean. The eight history SRAMs
and the four queue macros stand in the row along the bottom edge (white);
the lane groups, the rule region and the event region fill the rows above.

![Routed design](doc/layout.png)

The specification is `doc/specification.rst`, the ports and registers are
in `doc/interface.rst`, the design review is `doc/design_review.rst`, the
clock trunk plan is `doc/trunk_plan.rst`, and notes for chip integration
are in `doc/integration.rst`. Runs are recorded in `runs/`, with their
table in `runs/index.rst`.

## Targets and results

Figures are from run 10 (`runs/10_full_signoff.rst`), the full `signoff
run` in both modes at the three corners on the first-pass layout of run 09
(flow commit `e9252dd`, fill of `8b629ee`, tree of commit `ca284f7`),
unless the row says otherwise. Its figures are in `runs/signoff.csv`.
SRAM timing and power rest on the typical-only SRAM models and are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func, slow corner | WNS >= 0 | -65.2 ps, 105 endpoints, -1.09 ns in all (fails); typical +95.4, fast +160.0 | sign-off, run 10 |
| Hold, func | >= 0 | -28.0 slow, -18.2 typical, -40.9 ps fast (326 endpoints, SRAM inputs) (fails) | sign-off, run 10 |
| Setup and removal, shift | >= 0 | setup -624.5 ps slow, removal -104.1 ps slow, both at the reset pins (fails); hold as in func | sign-off, run 10 |
| Lane-words per core cycle | 16 | 16 | bench, saturation run |
| Overflow words at line rate | 0 | 0 | bench, workload and saturation runs |
| Event latency, evt_ready high | <= 16 cycles | 12 | bench, worst over all runs |
| Event latency, bursts of short sets | outside the bound (see specification) | 16 | bench |
| core_clk insertion delay, skew | 350 ps, 80 ps | 442.2 and 124.2 ps slow, 223.3 and 60.3 ps fast (fails); sign-off reads a mean arrival of 546.4 ps and 80.4 ps of skew | run 09, `make check-clocks` on the routed wires; sign-off run 10 |
| Clock slew | 60 ps | 118.0 ps on 136 of 30,124 clock pins (fails) | sign-off, run 10 |
| Receive clocks insertion, skew | 350 ps, 80 ps | 165.3 and 165.1 ps, 10.8 and 13.3 ps | run 09 |
| apb_clk insertion, skew | 350 ps, 80 ps | 128.4 ps, 1.1 ps | run 09 |
| core_clk flops behind a clock gate | >= 90% | 97.9% (24,615 of 25,153); run 09's 87.6% came from a walk that stopped 12 cells up | `make check-clocks`, run 11 |
| SLVT share of cells | <= 35% | 15.3% | run 09 |
| Global route overflow | 0 | 0 (usage 31.6%, 1,538,272 um of wire) | run 09 |
| Detailed route violations | 0 | 0 after pass 7 (55,082, 9,455, 7,394, 239, 15, 1, 1, 0) | run 11 |
| DRC, LVS, route check | clean | clean: no rule beyond a stock block's on the 126 sampled windows, no short, no open | `signoff --only drc,lvs,routing`, run 11 |
| Line and branch coverage | >= 90% | 99.27% of lines, 98.38% of branches | `signoff --only coverage`, in CI |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | `signoff --only mutants`, in CI |
| Synthesized cells | planned size | 127,513 cells, 30,467 um2 | synthesis, RULE_ENGINES 8 |
| Utilization | 53% at floorplan | 57.7% after placement and repair (run 07), 66.2% routed with clock and hold cells (run 09) | `make check-clocks` |
| Static IR drop | <= 3% per rail | 1.39% VDD, 1.25% VSS (estimate: SRAM power from the limits) | sign-off, run 10 |
| Power, workload at typical | none | 61.4 mW, 54.6 of it in the SRAMs (estimate) | sign-off, run 10 |

The full `signoff run` of run 10 ends SIGNOFF FAIL: 22 checks pass (lock,
size, design, structure, bench, coverage, equiv, placement, gatesim with
the final netlist, mutants, rtl, crossings, grid, power, parasitics,
corners, ir, exceptions, constrained, sdc, macros, goals), and routing,
drc, lvs, slack, clocks and electrical fail. Every failing item stands in
`signoff/pending` with its figure; the layout checks failed there on the
router's unrepaired violations of a single pass. On the clean layout of
run 11 they pass (`--only drc,lvs,routing`), and a second full run
(run 12, ended by the session before its timing audits, IR drop and
routing reported) passed drc and lvs and read setup -64.6 ps and hold
-36.6 ps in func mode, with no failing item outside `signoff/pending`
among the checks that reported.

On the clock-stage netlist of run 09 these sign-off checks were run alone
(`--only`, `-D final=4_1_cts`) and passed: gatesim (24 of 24 runs, synthesized
and clock-stage netlists, three random starts and all ones), size, equiv,
rtl, structure and crossings. The rtl check is not a full proof there: 928
of 93,900 compare points rest on 20,000 random cycles.

## What is closed and open

Closed:

- Specification, interface and review table, with every review finding and
  its covering test or run.
- The full RTL at `RULE_ENGINES` 8, frozen, with the reference model and
  the twelve-run testbench; line and branch coverage and mutants run in CI.
- Constraints for both modes, passing `signoff --early` on the placed
  database (in CI with the floorplan check and its failing case).
- The flow from synthesis to GDS: scan flops swapped and 17 chains
  stitched by location, the planned trunk built by query with leaf trees
  and balancing, hold repair with delay cells, global route without
  overflow, a detailed route that ends clean (run 11), fill and the GDS.
  Sign-off's drc, lvs and routing checks pass on it.
- A full `signoff run` in both modes at the three corners, recorded in
  `runs/signoff.csv`, with every failing item in `signoff/pending` (run
  10 on the first-pass layout).
- The own scripts: the clock check, the scan shift check (17 of 17 chains
  shift on the final netlist of run 11) and the four-state reset check (no
  control output unknown on the final netlist), each with its failing case.
  The clock check fails on insertion and skew (below), and those misses
  stand in `signoff/pending` under the project's own keys.

Open:

- Detailed routing is slow on this machine: at 12 threads each of the
  first three passes over the whole block takes 38 to 65 minutes and the
  machine's 47 GB. The stage stops after pass
  `DRT_END_ITER` (counted from 0, 29 by default) or once clean. Run 11
  routed clean after pass 7 in 2 h 57 min, and sign-off's drc, lvs and
  routing checks pass on it; a routing ECO on this block costs about as
  much again, so timing should be closed before routing.
- The clock tree misses its limits: core_clk insertion 442 ps against 350
  and skew 124 ps against 80 on the routed wires (run 09; the placement
  estimate of run 07 read 734 and 165 ps); the gated share passes at
  97.9% (run 11). The balancing step pads
  every early sink up to the latest with 8,372 BUFx2 stages; those chains
  set the insertion delay and the 136 clock pins over the 60 ps clock slew
  limit, and the bank and event regions come late where balancing
  overshot. The skew is also why 11,450 shift paths need hold cells. The
  own check reads less insertion than sign-off's mean arrival (442 against
  546 ps), and the cause is not yet found.
- Sign-off timing (run 10): func setup misses by 65.2 ps at the slow
  corner on local clock-gate enables in the event and rule regions and on
  queue SRAM write data; hold misses at every corner on SRAM inputs (-40.9
  ps, 326 endpoints, fast). In shift mode the reset pins, taken straight to
  the logic when `scan_mode` is 1, miss setup by 624.5 ps into the
  receive domains' control synchronizers and removal by 104.1 ps at the
  reset synchronizers. 11 input ports have no input buffer, and up to 123
  pins exceed the 320 ps slew limit.
- Five mutants survive. For each, no test at the ports can tell it from
  the design: a history bank's wake term stuck at 1 (`ltc_history_bank.v:31`)
  and the reset synchronizer's release count stuck (`ltc_reset_sync.v:47`)
  only keep a clock running (the second also moves the rule window's
  alignment, which the specification leaves free); the rule region's
  clock-enable term (`ltc_rule_region.v:57`) is covered by the lane groups'
  16 idle cycles; a queue macro's read clock inverted (`ltc_regfile_128x64.v`)
  is a timing fault that a zero-delay simulation cannot see; and in the
  control draw the former's second record register, which no legal
  stimulus found so far reaches (its lines are the only uncovered ones in
  the former). A check of the clock gates' activity in the bench would
  catch the first two.

Known limits, found by reasoning or in unit tests and not yet covered by
the bench:

- A core reset shorter than about two `apb_clk` cycles can go unseen by the
  APB side, and an APB transfer already raised across it then never
  completes.
- A history run that ends while both of its former's record registers are
  full is lost without a count; the bank's take rate should make this
  impossible, and nothing checks it.
- The bench compares every history bank in full except equalization's 0
  and 7, for which it compares pointers and last entries. The saturation
  run takes one run per lane past 65,535 sets; a run of exactly 65,535
  sets (length exact, bit 119 clear) and re-arming during a flush are not
  exercised.
- A one-word block cut short by the next block start can end a run two
  cycles after the previous end, closer than the four cycles that the
  former's single record register assumes; it was not seen to fill the
  second register.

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
| `make final`, `make gds` | fill, final database, DEF and netlist, then the GDS streamed with KLayout |
| `make check-clocks` | insertion, skew per clock and region, the built tree against the plan, gated and SLVT shares, utilization |
| `make scan-shift`, `make scan-shift-fails` | every scan chain traced and shifted on the final netlist, and on a broken copy |
| `make reset-xcheck`, `make reset-xcheck-fails` | four-state reset simulation of the final netlist in Icarus, and of a broken copy |
| `make flow-report` | setup timing of both modes at the slow corner on the placed database |
| `make picture` | `doc/placement.png` from the placed database (generated file) |
| `make layout-picture` | `doc/layout.png` from the final GDS (generated file) |

Needed on the machine: OpenROAD and OpenROAD-flow-scripts (with `FLOW_HOME`
set), Yosys, Verilator, Icarus Verilog, KLayout, and the `signoff` command,
which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts
as signed off; this design has not reached it.
