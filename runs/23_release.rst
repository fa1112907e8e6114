Release run from a clean checkout
=================================

Run 23 is ``make signoff`` on commit ``f9ec805``, cloned into a new folder
beside the locked limits with ``build/`` linked to an empty folder, on a
machine with 15 cores, 47 GB of memory and 64 GB of swap. It ran with
``NUM_CORES`` 6, ``ROUTE_CORES`` 12, ``SIGNOFF_CORES`` 14 and
``SIGNOFF_ARGS=--record``; the own checks ran beside the sign-off run once
the GDS was written. Against run 21, the last release run, it carries the
ECO's port register clock step and its slew step on the extracted wires
(``6c98f7d``) and the 20% margin of the ECO's ``repair_design``
(``cf30792``). SRAM timing and power rest on the typical-only SRAM models
and are estimates.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis
     - 1 min 10 s
   * - floorplan, grid, scan flops
     - 1 min 56 s
   * - global placement and pins
     - 5 min 33 s
   * - scan stitching
     - 8 s
   * - repair and detailed placement
     - 2 min 21 s
   * - clock stage
     - 6 min 25 s
   * - hold repair, shift then functional session
     - 2 min 40 s and 12 min 13 s (59 and 12,451 cells)
   * - global route with repair and antennas
     - 17 min 31 s: 0 overflow, 1,630,451 um, setup -0.1 ps and hold
       -36.2 ps on the routed estimate
   * - route stage, pass 0 only (12 threads)
     - 23 min 24 s, peak 47.7 GB: pin access 5 min 16 s, then pass 0 in
       17 min 16 s (53,227 violations)
   * - ECO repair (extraction, port register clocks, repair, incremental
       global route)
     - 14 min 56 s: 2,944 cells added
   * - ECO route (12 threads, a session of its own)
     - 1 h 6 min 26 s, peak 47.7 GB: pin access 5 min 43 s, then 0
       violations after pass 5 (54,470 after pass 0, then 9,346, 7,080,
       158, 1 and 0)
   * - ECO extraction and report, with the port register report
     - 12 min 1 s
   * - threshold swap
     - 5 min 1 s (3 cells to SLVT)
   * - fill, final database and GDS
     - 46 s
   * - synthesis to GDS
     - 2 h 52 min 31 s
   * - full sign-off run (14 cores)
     - 1 h 54 min 33 s

Synthesis to GDS took 50 minutes less than in run 21 (3 h 42 min). Both
route sessions peaked at 47.7 GB as before, but their first passes took
17 min 16 s and 17 min 45 s against 31 and 29 min in run 21, and the
ECO's passes 1 and 2 took 20 min 39 s and 14 min 7 s against 31 min 43 s
and 18 min 21 s. Nothing else ran beside the routes in this run, and the
machine held 8 to 12 GB in swap during the ECO's route, as in run 21.

The stages before the ECO did not repeat run 21 exactly, although their
inputs are the same: the hold stage's detailed placement mirrored one cell
fewer (58,249 against 58,250), and from there the global route (1,630,451
against 1,636,350 um, hold -36.2 against -10.7 ps after its repair) and the
pass-0 route (53,227 against 54,052 violations) differ. The placement and
the clock tree's database are identical to run 21's.

ECO
---

Figures are on the flow's own extraction. The repair read the extraction
of the pass-0 route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass-0 route
     - Repaired, on estimates
     - After the ECO's route
     - After the swap stage
   * - setup, func, slow
     - -18.5 ps
     - +10.0 ps
     - -2.8 ps
     - +6.0 ps (3 cells swapped)
   * - hold, func, fast
     - -37.0 ps
     - +12.0 ps
     - +0.6 ps
     - +0.6 ps
   * - SRAM input hold, fast (estimate)
     - -3.0 ps
     - +12.1 ps
     - +2.8 ps
     -
   * - shift, fast setup and hold
     - +580.1 ps, -2.4 ps
     -
     - +579.6 ps, +2.6 ps
     -
   * - pins over the slew limit
     - 139
     - 26
     - 20, all on one net of ``u_events``, 336.5 ps worst
     -
   * - largest port register distance from the mean core_clk arrival, slow
     - 36.0 ps (mean of 25,170 clock pins 385.9 ps)
     - about 36.0 ps (the step's estimate)
     - 37.2 ps (mean 384.1 ps), against sign-off's 44.4 ps
     -

Repair added 2,944 cells, resized 50 and moved none, and 5,964 nets
changed. The port register step moved three event-region registers
(``queue_count[8]``, ``queue_head[7]`` and ``evt_valid``, 352 to 362 ps)
to later leaves of their own gates. The slew step found 10 nets at 85% of
the limit, buffered 8 beside their driver, made one driving buffer
stronger and left one: ``u_events/net13471``, which a ``BUFx6f`` drives
from 20 um away to 26 of its 28 loads. That net is the 20 pins over the
limit after the route (``u_events/_07969_/A``, 336.5 ps at the slow
corner). Commit ``75cd0d2`` gives such a net's far loads a buffer of their
own at their centroid; on this run's pass-0 route the repaired netlist
then reads 0 slew violations on estimates (26 here), with setup and hold
as here (+10.0 and +12.0 ps). It has not been routed yet.

The whole route took 12.8 ps of setup (+10.0 to -2.8 ps) and 11.4 ps of
the 12 ps hold margin at the fast corner (+12.0 to +0.6 ps), against 6.2
and 7.4 ps in run 21. The swap stage then took setup to +6.0 ps.

::

    [INFO DRT-0199]   Number of violations = 54470.
    [INFO DRT-0267] cpu time = 03:14:59, elapsed time = 00:17:45, memory = 46731.08 (MB), peak = 47676.41 (MB)
    [INFO DRT-0199]   Number of violations = 9346.
    [INFO DRT-0267] cpu time = 03:40:44, elapsed time = 00:20:39, memory = 45670.86 (MB), peak = 47732.50 (MB)
    ...
    [INFO DRT-0199]   Number of violations = 0.
    eco: detailed_route                       3973.5 s   memory  42.3 GB   peak  46.6 GB
    eco: after  func  slow setup     -2.8 ps   hold     18.2 ps
    eco: after  func  fast setup    202.4 ps   hold      0.6 ps
    eco: after  func  violations: slew 20  capacitance 0
    eco: after  shift fast setup    579.6 ps   hold      2.6 ps
    swap: after  slow setup      6.0 ps   hold     18.2 ps
    swap: 3 cells swapped, SLVT 31330 of 150950 cells (20.8%)

Own checks and sign-off
-----------------------

The own checks ran on the final database beside the sign-off run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clocks``, slow corner
     - fails: core_clk 438.2 ps largest, 384.1 ps mean insertion, skew
       102.1 ps, every region over the plan's 40 ps (banks 43.9 ps to lane
       group B0 94.8 ps); rxa_clk 187.3 ps and 27.5 ps; rxb_clk 207.3 ps
       and 45.5 ps; 97.9% of core_clk flops gated; SLVT 20.8% of cells
   * - ``make check-clocks``, fast corner
     - core_clk 326.2 ps largest, 272.6 ps mean, skew 85.7 ps
   * - ``make scan-shift``
     - passes: 17 chains, 0 mismatches; its broken copy fails
   * - ``make reset-xcheck``
     - passes: 0 of 3 control outputs unknown; its broken copy fails
   * - floorplan check
     - passes; its broken copy fails
   * - ``make check-views``
     - passes; its broken copy fails

Sign-off's mean core_clk arrival at the slow corner
(``clock_arrival_core_clk_func_SS_ns`` 0.38406) equals the own check's
mean of 384.1 ps. ``signoff run --record`` at 14 cores took 1 h 54 min
33 s and ended:

::

    OPEN  electrical   7 of 13 items passed, 3642 s
            fail slew/func/SS: 18 pins over; worst u_events/_07969_/A 0.3281 ns (at most 0.32), u_events/_07904_/A1 0.328 ns (at most 0.32) [open: ...]
            fail slew/func/TT: 16 pins over; worst u_events/_07969_/A 0.3257 ns (at most 0.32), ...
            fail slew/func/FF: 20 pins over; worst u_events/_07969_/A 0.3365 ns (at most 0.32), ...
            (the same three in shift mode)
    PASS  slack        39 of 39 items passed, 3650 s
    FAIL  clocks       26 of 29 items passed, 6171 s
            fail pending/port_skew/*: nothing fails under the pending row anatase_ltc:clocks:port_skew/*: remove the row
    PASS  routing      5 of 5 items passed, 6872 s
    SIGNOFF FAIL anatase_ltc (not signed off): 26 passed; failed: clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``clocks`` group's items in its report hold its other two misses:

::

    fail slew/func/TT 71.222 ps (at most 60), u_group_b1/g_lane[0].u_fifo/u_read_pointer_sync/sync_stage1[3]$_DFF_P_/CLK; 1 of 30125 pins over
    fail slew/shift/TT 71.222 ps (at most 60), (the same pin)
    pass port_skew/func/SS/core_clk 0.037188 ns (at most 0.044444), u_events/evt_data[55]$_DFFE_PP_/CLK at 0.3469, mean 0.3841; 0 of 143 port registers over

Every other group passed: lock, size, structure, design, bench (18 of 18),
coverage (99.27% of lines, 98.39% of branches), grid, LVS (7 of 7),
crossings, equivalence, placement, DRC, mutants (27 of 30, 19 of 20
control), rtl, the gate-level bench (24 of 24), power, macros,
parasitics, corners, constrained, exceptions, sdc, IR (1.48% VDD, 1.40%
VSS, estimate), routing (0 of 152,887 nets open, 0 shorts, 1,369,697 um)
and goals. Setup and hold are met at every corner in both modes: setup
+6.0 ps at the slow corner, hold +0.6 ps at the fast corner, +9.5 ps at
the typical corner and +18.2 ps at the slow corner. Capacitance and the
port buffers pass. The whole ``make signoff`` took 4 h 47 min to the
sign-off verdict.

Causes
------

- Port skew passes: the largest distance from the mean is 37.2 ps at an
  event output register, as the flow's extraction read after the route.
  The pending row stayed from run 21 and failed the group by itself; it
  has been removed.
- Pin slew: the 16 to 20 pins are the loads of ``u_events/net13471``,
  which the ECO's slew step saw on the pass-0 extraction and left, since
  a BUFx6f drives it (see ECO above). ``75cd0d2`` splits such a net.
- Clock slew: the register clock pin is the first stage of a read pointer
  synchronizer at (275.2, 140.4) on the leaf net of rxb_clk's stock tree
  whose BUFx16f stands at (180.3, 145.8) with its eight other loads within
  25 um; the pin read 53.5 ps in run 21 on another route of the same
  tree. On this run's pass-0 extraction it read 76.0 ps at the slow corner
  and no other register clock pin read over 56.5 ps. The ECO now gives a
  register clock pin over 60 ps at the slow corner a clock buffer at the
  centroid of its leaf net's loads over 30 um from the leaf buffer
  (``fada7b8``). Its repair stage, run on this run's pass-0 route with
  ``75cd0d2``, splits that one net and the slew net, and reads setup
  +10.0 ps, fast hold +12.0 ps and 0 slew violations on estimates; it has
  not been routed.
- On the flow's extraction of the final database, eleven regional gate
  clones of lane group B0 and the rule region on one H-tree leaf
  (``clk_tree_44``, a BUFx24 at (157.1, 63.5) driving clones at x = 180
  to 184 um) read 167 to 185 ps of slew at their clock pins. Sign-off
  judges clock slew at register clock pins, so this is no sign-off miss,
  but it adds to the insertion delay and skew of those two regions, the
  largest of the own check.
