# Anatase-LTC

Anatase-LTC records and checks PCIe Gen5 x8 link training for a protocol
analyzer. It decodes every ordered set on the sixteen lanes of both link
directions, checks each set against a programmable rule table, keeps a
run-length history of every lane in eight SRAM banks, and streams rule
violations to the analyzer's trigger logic over a 64-bit valid/ready port.
It is one flat block, `anatase_ltc`, in ASAP7 at a 1.125 GHz core clock,
with two 1.0 GHz receive clocks and a 100 MHz APB clock.

![Placement](doc/placement.png)

Placement of run 04 (291.44 x 194.40 um core). Grey: the eight history
SRAMs in face-to-face pairs along the south edge and the four queue macros
stacked in the middle. Blue: direction A lane groups under the north edge.
Green: direction B lane groups along the east edge. Red: rule and LTSSM
region. Orange: event unit, registers and APB. Purple: history bank logic.

The specification is `doc/specification.rst`, the ports and registers are
in `doc/interface.rst`, the design review is `doc/design_review.rst`, the
clock trunk plan is `doc/trunk_plan.rst`, and notes for chip integration
are in `doc/integration.rst`. Runs are recorded in `runs/`, with their
table in `runs/index.rst`.

## Targets and results

Figures are from commit `251a424` (the RTL, constraints and placement stages
are unchanged since), run 04 (`runs/04_placement.rst`), unless the row says
otherwise. Timing is at placement with ideal clocks, so it is not sign-off
timing. SRAM timing and power rest on the typical-only SRAM models and are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, core_clk, slow corner, func | WNS >= 0 at sign-off; -45 ps at placement | +0.1 ps at placement | run 04, `make flow-report` |
| Setup, shift mode, slow corner | WNS >= 0 | +2.6 ps at placement, TNS 0 | run 04 |
| Hold at slow and fast corners | >= 0 | not run (no clock tree yet) | open |
| Lane-words per core cycle | 16 | 16.000 | bench, saturation run |
| Overflow words at line rate | 0 | 0 | bench, workload and saturation runs |
| Event latency, evt_ready high | <= 16 cycles | 13 | bench, worst over all runs |
| Event latency, bursts of short sets | outside the bound (see specification) | 17 | bench, skp run |
| Clock insertion delay, skew | 350 ps, 80 ps | stock tree trial only: core_clk 796 ps and 137 ps (fails); receive clocks 293 to 311 ps and 38 to 59 ps | run 06, `make check-clocks` |
| Core_clk flops behind a clock gate | >= 90% | 98.0% | run 06 |
| SLVT share of cells | <= 35% | 18.2% | run 06 |
| Static IR drop | <= 3% per rail | not run | open |
| Gray buses and crossings bounded | <= 800 ps | 800 ps bound on every crossing | `signoff --early` (sdc, constrained, exceptions) |
| Synthesized cells | planned size | 124,335 at RULE_ENGINES 8 | ORFS synth_stat |
| Utilization | 53% at floorplan | 57.1% after placement and repair | floorplan check |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 15 of 20 (2 more proved equivalent) | `signoff --only mutants`, commit `6fa4b32` |

## What is closed and open

Closed:

- Specification, interface and review table, with every review finding and
  its covering test.
- The full RTL at `RULE_ENGINES` 8, the reference model, and the twelve-run
  testbench, which passes under `signoff --only lock,design,bench`.
- Constraints for both modes, passing `signoff --early` on the placed
  database.
- The flow through placement and timing repair, with setup met at the slow
  corner with ideal clocks in both modes.

Open:

- The design is about 2.5 times the size first planned. No
  `RULE_ENGINES` value reaches 50,000 cells, and the planned size is
  corrected in the specification (run 01).
- Clock tree, routing, GDS and the full sign-off run have not been made yet,
  so the design is not signed off.
- Coverage is not yet in CI (it joins at RTL freeze).
- Eight mutants survive and still want better tests: the rule region's
  clock-enable term for sets in flight (`ltc_rule_region.v:59`), a queue
  macro's read clock inverted (`ltc_regfile_128x64.v:13`, which a zero-delay
  simulation cannot see), the incoming link number's top bit in one lane's
  qualifying-state path (`ltc_rule_lane.v:206`), and in the control draw a
  decoder's timestamp enable, a lane group's disarm term, a former's second
  record register, the run-length saturation flag and the Electrical Idle
  own-type match.
- The stock tree builder (`make cts`, run 06) gives core_clk 796 ps of
  insertion against the 350 ps cap, so the planned trunk has to be built.
  In the same trial the rule region's gate enable misses setup by about
  200 ps once the clock is propagated, because the enable is combined
  from lane group registers and FIFO compares rather than coming from one
  register, and the receive inputs need hold repair as the specification
  expects. Registering the enable and spreading the detail drain over the
  four queue ports passed the bench but lowered the mutant score to 25 of
  30, so both were taken back until two bench checks no longer depend on
  the window alignment (run 05).

Known limits, found by reasoning or in unit tests and not yet covered by
the bench:

- A core reset shorter than about two `apb_clk` cycles can go unseen by the
  APB side, and an APB transfer already raised across it then never
  completes.
- A history run that ends while both of its former's record registers are
  full is lost without a count; the bank's take rate should make this
  impossible, and nothing checks it.
- Under sustained detail-event overload, each queue write port serves
  direction A's holders first, so direction B drops more.
- The bench compares bank 0's history in full and the other banks'
  pointers and last entries; the run-length saturation at 65,535 and
  re-arming during a flush are not exercised.

## Building

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: checks the tools and runs `make ci` |
| `make ci` | sign-off of the sources (lock, design, bench, mutants) beside synthesis and the flow through placement, then `signoff --early` and the floorplan check with its failing case |
| `make bench` | the testbench runs through `signoff run --only lock,design,bench` |
| `make synth` | synthesis with OpenROAD-flow-scripts |
| `make place` | the project's own stages from floorplan to timing repair |
| `make flow-report` | setup timing of both modes at the slow corner on the placed database |
| `make picture` | `doc/placement.png` from the placed database (generated file) |

Needed on the machine: OpenROAD and OpenROAD-flow-scripts (with `FLOW_HOME`
set), Yosys, Verilator, Icarus Verilog, KLayout, and the `signoff` command,
which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts
as signed off; this design has not reached it.
