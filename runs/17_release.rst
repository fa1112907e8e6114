Release run from a clean checkout, stopped in the ECO stage
===========================================================

Run 17 is ``make signoff`` on commit ``f3071f1``, cloned into a new folder
beside the locked limits with ``build/`` linked to an empty folder, on a
machine with 15 cores, 47 GB of memory and 64 GB of swap. It ran with
``NUM_CORES`` 6, ``ROUTE_CORES`` 12, ``SIGNOFF_CORES`` 14 and
``SIGNOFF_ARGS=--record``. Against run 16 it carries the threshold swap
stage that applies its swaps without the router, and the doubled sign-off
time-outs (``patience = 2``). It stopped in the post-route ECO stage, 3 h
22 min after it started, with the ECO's route left at 1,923 violations, so
no GDS was made and no sign-off ran. SRAM timing rests on the typical-only
SRAM models and is an estimate.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis
     - 1 min 43 s
   * - floorplan, grid, scan flops
     - 2 min 25 s
   * - global placement and pins
     - 5 min 53 s
   * - scan stitching
     - 10 s
   * - repair and detailed placement
     - 2 min 32 s
   * - clock stage
     - 6 min 54 s
   * - hold repair, shift then functional session
     - 2 min 49 s and 14 min 33 s
   * - global route with repair and antennas
     - 17 min 12 s
   * - detailed route (12 threads)
     - 1 h 4 min 29 s, peak 47.7 GB; 53,807 violations after pass 0, then
       9,423, 7,081, 161, 15 and 0 after pass 5
   * - ECO (12 threads)
     - stopped after 1 h 23 min: three route attempts

Run 17 did not repeat run 16 exactly. Up to the repair after the clock
tree the logs are the same; the mirroring step after the tree then
mirrored 50,990 cells against run 16's 50,989, and from there the
databases differ. Global route ended with 0 overflow, 1,661,402 um of wire
(run 16: 1,666,292 um), setup 0.0 ps and hold -31.4 ps on the routed
estimate (run 16: -0.4 and -15.8 ps).

ECO
---

Figures are on the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - Repaired, on estimates
   * - setup, func, slow
     - -21.8 ps
     - +10.9 ps
   * - hold, func, fast
     - -32.9 ps
     - +5.0 ps
   * - SRAM input hold, fast (estimate)
     - -8.9 ps
     - +5.0 ps
   * - shift, worst setup and hold
     - +421.2 ps, -2.9 ps
     -
   * - pins over the slew limit
     - 279
     - 181

Repair added 263 cells and resized 30; 607 nets changed and 344 lost
their wires. The route then stopped twice on ``DRT-1231``, each time on
the scan enable pin of a flop that repair had not touched:

::

    [ERROR DRT-1231] Pin u_rules/g_lane\[3\].u_lane/taken_fields\[15\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_group_a0/g_lane\[3\].u_fifo/fifo_word\[7\]\[8\]$_DFFE_PP_/SE does not have access point

The stage removed the wires of each pin's net and routed again in the same
session, as it was written to (12 min and 18 min lost). The third attempt
ran all 20 passes and stayed at 1,923 violations from its fourth pass on:
943 shorts, 816 ``Lef`` violations, 150 metal spacing and 14 cut shorts,
among them shorts between ``scan_in[2]`` and ``scan_in[11]`` every 4 um
along the south edge and shorts to ``VDD`` and ``VSS``. The stage then
stopped, as it does on any violation left by the router:

::

    Error: eco.tcl, 335 eco: detailed_route left 1923 violations (.../5_3_eco_drc.rpt)

The router's memory at the start of each attempt rose from 7 GB to 22 GB
and 35 GB: a repeated ``detailed_route`` in one session keeps the previous
attempt's data. The shorts along untouched port nets point at that kept
data rather than at the repair; this has not been shown.

What follows
------------

Run 19 reran the ECO stage on this run's routed database with the wires
of the cells beside each changed cell removed as well; it stopped on the
same two pins. A further rerun with the scan enable nets left out of the
ECO's repair made the same 263 cells and 30 resizes as run 17, so the
repair does not reach the scan enable nets either way (181 slew misses
are left after it in both); it was stopped before its route, since it
would repeat run 17.
