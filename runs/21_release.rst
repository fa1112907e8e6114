Release run from a clean checkout
=================================

Run 21 is ``make signoff`` on commit ``5cf1c23``, cloned into a new folder
beside the locked limits with ``build/`` linked to an empty folder, on a
machine with 15 cores, 47 GB of memory and 64 GB of swap. It ran with
``NUM_CORES`` 6, ``ROUTE_CORES`` 12, ``SIGNOFF_CORES`` 14 and
``SIGNOFF_ARGS=--record``. Against run 20 it carries the clock stage's
scan enable change (``c753089``), a buffer before every ``scan_out`` port
(``039b0ea``), the ECO's 12 ps hold margin and its report in a session of
its own (``feddf74``), and a route stage that ends after its first pass
(``5cf1c23``), since the ECO routes every net again. SRAM timing and power
rest on the typical-only SRAM models and are estimates.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis
     - 1 min 0 s
   * - floorplan, grid, scan flops
     - 1 min 37 s
   * - global placement and pins
     - 4 min 49 s
   * - scan stitching
     - 9 s
   * - repair and detailed placement
     - 2 min 16 s
   * - clock stage
     - 6 min 9 s
   * - hold repair, shift then functional session
     - 2 min 35 s and 11 min 32 s (59 and 12,451 cells)
   * - global route with repair and antennas
     - 20 min 16 s: 0 overflow, 1,636,350 um, setup +0.7 ps and hold
       -10.7 ps on the routed estimate
   * - route stage, pass 0 only (12 threads)
     - 41 min 45 s, peak 47.8 GB: pin access, then pass 0 in 31 min
       (54,052 violations)
   * - ECO repair (extraction, repair, incremental global route)
     - 14 min 33 s: 2,645 cells added
   * - ECO route (12 threads, a session of its own)
     - 1 h 39 min 25 s, peak 47.8 GB: pin access 8 min 41 s, then 0
       violations after pass 7 (54,502 after pass 0, then 9,367, 6,865,
       194, 6, 1, 1 and 0)
   * - ECO extraction and report
     - 9 min 45 s
   * - threshold swap
     - 6 min 1 s (no cell swapped)
   * - fill, final database and GDS
     - 48 s
   * - synthesis to GDS
     - 3 h 42 min 39 s
   * - full sign-off run (14 cores)
     - 1 h 56 min

Pass 0 took 31 min here against 20 min in run 20's ECO route. With the
router at 46 to 47.8 GB the machine swapped (8 to 13 GB in swap), and the
first two passes of both routes ran 40 to 50% longer than in run 20.

ECO
---

Figures are on the flow's own extraction. The repair read the extraction
of the pass-0 route, whose wires have every net on its layers with shorts
and spacing faults left open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass-0 route
     - Repaired, on estimates
     - After the ECO's route
     - After the swap stage
   * - setup, func, slow
     - -33.9 ps
     - +11.4 ps
     - +5.2 ps
     - +5.2 ps (no cell swapped)
   * - hold, func, fast
     - -11.4 ps
     - +12.0 ps
     - +4.6 ps
     - +4.6 ps
   * - SRAM input hold, fast (estimate)
     - -4.2 ps
     - +12.0 ps
     - +7.9 ps
     -
   * - shift, fast setup and hold
     - +561.2 ps, -10.2 ps
     -
     - +560.3 ps, +8.0 ps
     -
   * - pins over the slew limit
     - 123
     - 14
     - 36
     -

Repair added 2,645 cells, resized 79 and moved none, and 5,454 nets
changed (run 17's finished route, at the same margin: 2,899 cells and
5,829 nets). The pass-0 route read 123 pins over the slew limit, where run
17's finished route read 279 before the clock stage's scan enable change.

The whole route removed the wires of 146,900 signal nets and reached
0 violations after pass 7 with no ``DRT-1231``, as in run 20. It took
7.4 ps of the 12 ps hold margin (+12.0 to +4.6 ps at the fast corner) and
6.2 ps of the setup margin (+11.4 to +5.2 ps), so the swap stage found no
failing path.

::

    [INFO DRT-0199]   Number of violations = 54502.
    [INFO DRT-0267] cpu time = 05:25:13, elapsed time = 00:29:39, memory = 45902.51 (MB), peak = 47637.90 (MB)
    [INFO DRT-0199]   Number of violations = 9367.
    [INFO DRT-0267] cpu time = 05:41:55, elapsed time = 00:31:50, memory = 44042.81 (MB), peak = 47758.07 (MB)
    ...
    [INFO DRT-0199]   Number of violations = 0.
    eco: detailed_route                       5946.0 s   memory  40.7 GB   peak  46.6 GB
    eco: after  func  slow setup      5.2 ps   hold     26.3 ps
    eco: after  func  fast setup    197.7 ps   hold      4.6 ps
    eco: after  shift fast setup    560.3 ps   hold      8.0 ps


Own checks and sign-off
-----------------------

The own checks ran on the final database beside the sign-off run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clocks``, slow corner
     - fails: core_clk 449.7 ps largest, 379.6 ps mean insertion, skew
       115.4 ps; rxa_clk 186.8 ps and 27.0 ps; rxb_clk 211.0 ps and
       47.6 ps; 97.9% of core_clk flops gated; SLVT 20.8% of cells
   * - ``make check-clocks``, fast corner
     - core_clk 333.0 ps largest, 267.6 ps mean, skew 94.7 ps
   * - ``make scan-shift``
     - passes: 30,117 scan flops on 17 chains, 0 mismatches; its broken
       copy fails
   * - ``make reset-xcheck``
     - passes: 0 of 3 control outputs unknown; its broken copy fails
   * - floorplan check
     - passes; its broken copy fails
   * - ``make check-views``
     - passes; its broken copy fails

Sign-off's mean core_clk arrival (``clock_latency_ns`` 0.3796) equals the
own check's mean of 379.6 ps. ``signoff run --record`` at 14 cores took
1 h 56 min and ended:

::

    FAIL  clocks       25 of 28 items passed, 6369 s
            fail port_skew/func/SS/core_clk: 0.046236 ns (at most 0.044444), u_group_b0/g_lane[2].u_former/run_length[13]$_SDFFE_PP0P_/CLK at 0.4258, mean 0.3796; 1 of 143 port registers over
    OPEN  electrical   9 of 13 items passed, 3676 s
            fail slew/func/SS: 20 pins over; worst u_group_b0/g_lane[1].u_former/first_record[32]$_DFFE_PP_/SI 0.3689 ns (at most 0.32) [open: ...]
            fail slew/func/FF: 16 pins over; worst u_group_b0/g_lane[3].u_fifo/_1036_/A 0.3266 ns (at most 0.32) [open: ...]
    PASS  slack        39 of 39 items passed, 3685 s
    SIGNOFF FAIL anatase_ltc (not signed off): 26 passed; failed: clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other group passed: lock, size, structure, design, bench (18 of 18),
coverage (99.27% of lines, 98.39% of branches), grid, LVS (7 of 7),
crossings, equivalence, placement, DRC, mutants (27 of 30, 19 of 20
control), rtl, the gate-level bench (24 of 24), power, macros,
parasitics, corners, constrained, exceptions, sdc, IR (1.42% VDD, 1.40%
VSS, estimate), routing (0 of 152,471 nets open, 0 shorts, 1,374,387 um)
and goals. Setup and hold are met at every corner in both modes: setup
+5.2 ps at the slow corner, hold +4.6 ps at the fast corner. The port
buffer check passes with the new ``scan_out`` buffers. The whole
``make signoff`` took 5 h 39 min to the sign-off verdict.

What follows
------------

- Port skew: one core_clk port register in lane group B0 arrives 46.2 ps
  after the mean, 1.8 ps over the limit. It passed in run 20 (the same
  tree structure), so the spread of lane group B0 decides it. It is in
  signoff/pending; the fix is to bring that register's leaf toward the
  mean, or to balance lane group B0.
- Slew: the scan enable misses are gone, and 20 pins at flop outputs are
  left, at most 49 ps over. The ECO repairs slew on estimates before its
  whole route; a slew margin in that repair, or a second repair on the
  routed extraction, is the next step.
- Memory and run time: both routes ran at 47.8 GB with swapping. A route
  at fewer threads, measured for memory against time, comes first.

