Release run of the mended RTL
=============================

Run 24 is ``make signoff`` of the RTL with two defects mended: a merged
summary now keeps the earlier of the two timestamps, and a receive FIFO
judges full only once its crossed read pointer has read 0 since the write
side's hold (``094d252``). The run started from a clean checkout of
``c44539a`` with ``build/`` linked to an empty folder, on a machine with
15 cores, 47 GB of memory and 64 GB of swap, at ``NUM_CORES`` 6,
``ROUTE_CORES`` 12, ``SIGNOFF_CORES`` 14 and ``SIGNOFF_ARGS=--record``.
The ECO stage carries the far-load buffers of ``75cd0d2`` and ``fada7b8``
for the first time. SRAM timing and power rest on the typical-only SRAM
models and are estimates.

Two things happened in the checkout while it ran:

- The bench, document and pending-list commits up to ``a8be570`` were
  pulled during placement. They change no input of a flow stage.
- The global route stage stopped at its first setup repair with
  GRT-0228 (below). ``2dd3e4d`` turns buffer removal off in that repair.
  It was pulled, and ``make signoff`` started again 14 minutes later. The
  stages up to hold repair kept their databases, since their inputs had
  not changed, and every stage from global route on ran once from
  ``2dd3e4d``. The pending rows of ``fb84225`` were pulled before the
  sign-off run started.

Global route stop
-----------------

::

    [INFO RSZ-0099] Repairing 297 out of 297 (100.00%) violating endpoints...
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -110.224 |   -10975.3 |    -7891.8 |    297 | u_events/g_queue\[3\].u_queue_ram/u_macro/wdata_in[19]
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (46, 156) usage=65535 limit=3300
    Error: global_route.tcl, 51 GRT-0228

A usage of 65535 is a 16-bit count taken below zero. The usage of an edge
is decreased when a net's route is ripped up. This happened at the
incremental router's first update in the setup repair, whose first move
type removes buffers and their nets, and run 23's identical script on the
unmended netlist did not meet it. With ``-skip_buffer_removal`` the stage
ran through: setup -110.2 to +0.1 ps in the first round (66 buffers
inserted, 106 cells resized), then +0.2 ps and hold -9.7 ps after both
rounds, against -0.1 and -36.2 ps in run 23. The cause inside the router
was not looked for.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis
     - 1 min 9 s
   * - floorplan, grid, scan flops
     - 1 min 45 s
   * - global placement and pins
     - 5 min 12 s
   * - scan stitching
     - 10 s
   * - repair and detailed placement
     - 2 min 29 s
   * - clock stage
     - 7 min 2 s
   * - hold repair, shift then functional session
     - 2 min 48 s and 13 min 49 s (91 and 12,380 cells)
   * - global route with repair and antennas
     - 19 min 39 s (the second start): 0 overflow, 1,634,867 um, setup
       +0.2 ps and hold -9.7 ps on the routed estimate
   * - route stage, pass 0 only (12 threads)
     - 22 min 31 s, peak 47.8 GB: pin access 4 min 59 s, then pass 0
       (54,354 violations)
   * - ECO repair (extraction, port register clocks, repair, incremental
       global route)
     - 17 min 43 s: 3,000 cells added
   * - ECO route (12 threads, a session of its own)
     - 1 h 8 min 33 s, peak 47.8 GB: pin access 5 min 32 s, then 0
       violations after pass 7 (54,859 after pass 0, then 9,738, 7,207,
       201, 7, 1, 1 and 0)
   * - ECO extraction and report, with the port register report
     - 13 min 48 s (by the times in its log)
   * - threshold swap
     - 6 min 35 s (40 cells to SLVT)
   * - fill, final database and GDS
     - 48 s
   * - synthesis to GDS, stages only
     - 3 h 3 min 56 s (3 h 30 min 3 s of wall time, with the stopped
       global route and the restart)
   * - full sign-off run (14 cores)
     - 1 h 47 min 28 s
   * - whole ``make signoff`` to the sign-off verdict
     - 4 h 51 min 24 s of stages and sign-off (5 h 17 min 31 s of wall
       time)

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
     - -17.5 ps
     - +10.6 ps
     - -19.0 ps
     - +7.2 ps (40 cells swapped)
   * - hold, func, fast
     - -14.1 ps
     - +12.0 ps
     - -8.9 ps
     - -8.9 ps
   * - SRAM input hold, fast (estimate)
     - -14.1 ps
     - +12.0 ps
     - +4.2 ps
     -
   * - shift, fast setup and hold
     - +601.1 ps, -2.5 ps
     -
     - +597.2 ps, -8.9 ps
     -
   * - pins over the slew limit
     - 91
     - 0
     - 0 (308.6 ps the largest, against 320)
     -

Repair added 3,000 cells, resized 35, removed one and moved none, and
6,043 nets changed. The port register step moved 13 registers (the two core
reset synchronizer stages, seven queue count bits and three flags of the
event region, and one bank's gate enable register) to other leaves of their gates. The slew step
found 11 nets at 85% of the limit, buffered 8 beside their driver and
split 3 nets that a strong buffer drives (53, 39 and 58 far loads) to a
buffer at the centroid of their far loads. No register clock pin read
over 60 ps on the pass-0 extraction, so the clock slew step changed
nothing. After the route no pin is over the slew limit.

The whole route took 29.6 ps of setup (+10.6 to -19.0 ps) and 20.9 ps of
hold at the fast corner (+12.0 to -8.9 ps), against 12.8 and 11.4 ps in
run 23. The ECO's hold margin is 12 ps, so fast-corner hold is left at
-8.9 ps in both modes. The swap stage took setup to +7.2 ps and does not
repair hold.

::

    [INFO DRT-0199]   Number of violations = 54859.
    [INFO DRT-0267] cpu time = 03:18:31, elapsed time = 00:18:12, memory = 46489.86 (MB), peak = 47784.88 (MB)
    [INFO DRT-0199]   Number of violations = 9738.
    [INFO DRT-0267] cpu time = 03:44:38, elapsed time = 00:21:39, memory = 45712.36 (MB), peak = 47837.72 (MB)
    ...
    [INFO DRT-0199]   Number of violations = 0.
    eco: detailed_route                       4096.6 s   memory  41.3 GB   peak  46.7 GB
    eco: after  func  slow setup    -19.0 ps   hold      8.1 ps
    eco: after  func  fast setup    201.4 ps   hold     -8.9 ps
    eco: after  func  violations: slew 0  capacitance 0
    eco: after  shift fast setup    597.2 ps   hold     -8.9 ps
    swap: after  slow setup      7.2 ps   hold      8.1 ps
    swap: 40 cells swapped, SLVT 29969 of 151599 cells (19.8%)

Own checks and sign-off
-----------------------

The own checks ran on the final database beside the sign-off run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clocks``, slow corner
     - fails: core_clk 423.6 ps largest, 383.1 ps mean insertion, skew
       90.1 ps, every region over the plan's 40 ps (banks 49.1 ps to lane
       group B0 85.7 ps); rxa_clk 185.0 ps and 27.5 ps; rxb_clk 213.1 ps
       and 50.6 ps; 97.9% of core_clk flops gated; SLVT 19.8% of cells
   * - ``make check-clocks``, fast corner
     - core_clk 310.8 ps largest, 272.3 ps mean, skew 70.8 ps
   * - ``make scan-shift``
     - passes: 17 chains, 30,133 scan flops, 0 mismatches; its broken
       copy fails
   * - ``make reset-xcheck``
     - passes; its broken copy fails
   * - floorplan check
     - passes; its broken copy fails
   * - ``make check-views``
     - passes; its broken copy fails

Sign-off's mean core_clk arrival at the slow corner
(``clock_arrival_core_clk_func_SS_ns`` 0.38308) equals the own check's
mean of 383.1 ps. ``signoff run --record`` at 14 cores ended:

::

    PASS  electrical   13 of 13 items passed, 2838 s
    OPEN  slack        37 of 39 items passed, 2841 s
            fail hold/func/FF: -0.008898 ns (at least 0), u_events/queue_count[4]$_SDFF_PP0_/QN to u_events/queue_count[7]$_SDFF_PP0_/D; 1 of 66325 endpoints miss, by 0.008898 ns in all [open: ...]
            fail hold/shift/FF: -0.008898 ns (at least 0), (the same path); 1 of 65109 endpoints miss [open: ...]
    FAIL  clocks       26 of 28 items passed, 5351 s
            fail slew/func/TT: 69.466 ps (at most 60), u_bank_b1/clock_open$_SDFF_PP0_/CLK; 11 of 30141 pins over
            fail slew/shift/TT: 69.466 ps (at most 60), u_bank_b1/clock_open$_SDFF_PP0_/CLK; 11 of 30141 pins over
    PASS  routing      5 of 5 items passed, 6427 s
    OPEN  goals        7 of 8 items passed, 0 s
    SIGNOFF FAIL anatase_ltc (not signed off): 25 passed; failed: clocks; open: slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other group passed: lock, size, structure, design, bench (18 of 18,
with the two new tests in the reset_rxa and timeouts runs), coverage
(99.28% of lines, 98.41% of branches), equivalence (6 of 6), grid,
crossings, mutants (27 of 30, 19 of 20 control), rtl, the gate-level
bench (24 of 24), parasitics, corners, LVS (7 of 7), DRC, sdc, power, IR
(1.43% VDD, 1.82% VSS, estimate) and routing (0 of 153,544 nets open, 0
shorts, 1,368,572 um). Setup is met at every corner in both modes
(+7.2 ps at the slow corner, shift +257.6 ps). Hold is met at the slow
(+8.1 ps) and typical (+0.3 ps) corners. Pin slew and capacitance pass
at every corner, and port skew passes (core_clk 37.9 ps against 44.4).
The goal on burst latency is open on its pending row (65535, with 117
sets dropped).

Causes
------

- Pin slew passes: the ECO's split of a strong buffer's far loads
  (``75cd0d2``) buffered three such nets, and no pin is over the limit
  after the route (308.6 ps the largest on the flow's extraction).
- Both misses lie on registers that the ECO's port register step moved to
  another clock net. That step moved 13 registers here, against 3 in run
  23. The hold miss ends at ``u_events/queue_count[7]``, moved to a later
  leaf (clock arrival 415.4 ps at the slow corner against 383.1 ps
  mean), whose path from ``queue_count[4]`` lost 20.9 ps in the whole
  route after the repair had left it +12.0 ps on estimates. The worst
  clock slew pin, ``u_bank_b1/clock_open``, was moved from an arrival of
  362.8 ps to one of 406.9 ps on a leaf net of its gate. Whether the other
  ten pins over the limit are moved registers was not looked up. Seven of
  the 13 registers went to one leaf buffer, ``clk_level_576``, which also
  stands at the largest VSS drop (1.82%). The step checks a move's
  arrival, not the clock pin's slew, and the clock slew step of
  ``fada7b8`` read the pass-0 extraction before the moves.
- The next change is to give the port register step a limit on the
  added load of a leaf net and to read clock pin slew after the moves, and
  to repair the one hold path on the routed database. Neither was made in
  this run.
