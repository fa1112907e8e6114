ECO with a whole route, on run 17's routed database
===================================================

Run 20 continued run 17 (commit ``f3071f1``, a clean-checkout build
that stopped in its ECO stage) from its routed database, in run 17's
build folder, with the ECO stage of commit ``5cb189c``: repair in one
session, then a whole detailed route from the repaired global routes in a
session of its own. ``make signoff`` then ran every later stage (threshold
swap, fill, GDS, the full ``signoff run --record`` at 14 cores, the own
checks), on a machine with 15 cores, 47 GB of memory and 64 GB of swap.
It is not a release run: the stages before the ECO are run 17's, without
the clock stage change of commit ``c753089``. SRAM timing and power rest
on the typical-only SRAM models and are estimates.

ECO
---

The repair session repeated run 17 exactly (263 cells added, 30 resized,
607 nets changed) in 10 minutes. Its route session removed the wires of
all 149,510 signal nets and routed them again from the guides, to
0 violations after pass 7:

::

    [INFO DRT-0199]   Number of violations = 54054.    (pass 0, 19 min 57 s)
    [INFO DRT-0199]   Number of violations = 9369.     (pass 1, 22 min 43 s)
    [INFO DRT-0199]   Number of violations = 7555.     (pass 2, 17 min 19 s)
    [INFO DRT-0199]   Number of violations = 235.      (pass 3, 9 min 10 s)
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    eco: detailed_route                       4717.4 s   memory  41.7 GB   peak  46.6 GB

No ``DRT-1231`` came up. Pin access took 6 min 53 s and the route
1 h 10 min 58 s, at 12 threads, peak 47.8 GB (14.4 GB in swap when read
during pass 2).
Figures are on the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (run 17)
     - Repaired, on estimates
     - After the ECO's route
     - After the swap stage
   * - setup, func, slow
     - -21.8 ps
     - +10.9 ps
     - -5.5 ps
     - +7.0 ps (7 cells to SLVT)
   * - hold, func, fast
     - -32.9 ps
     - +5.0 ps
     - -4.2 ps
     - -4.2 ps
   * - SRAM input hold, fast (estimate)
     - -8.9 ps
     - +5.0 ps
     - +4.2 ps
     -
   * - shift, worst setup and hold
     - +421.2 ps, -2.9 ps
     -
     - +417.7 ps, +9.1 ps
     -
   * - pins over the slew limit
     - 279
     - 181
     - 181
     -

Against run 16, whose ECO routed on the kept wires (+10.3 ps on
estimates, -22.1 ps routed), the whole route held more of the repaired
setup slack (-5.5 ps), and the swap stage closed the rest. Hold at the
fast corner lost 9.2 ps of its 5 ps margin in the new route.

A first start of the route session ran with ``MALLOC_ARENA_MAX=4`` to see
whether fewer malloc arenas lower the router's memory. Pin access alone
then took over 18 minutes and had reached 40,000 of its 83,000 groups (the
whole of it takes 5 to 7 minutes with the default arenas), so it was
stopped and the setting dropped.

Memory of the router
--------------------

Two starts of the route stage's script on run 17's global route, at 12
threads with the jemalloc allocator preloaded (``LD_PRELOAD``), were stopped
by a watchdog when the machine's free memory fell below 4 GB beside the
sign-off run. Both reached 10% of pass 0: at 15.65 and 15.92 GB, against
16.7 GB with the default allocator in run 17's route stage. Pin access took
48 min 33 s of processor time against 67 min 39 s. The allocator is not
what holds the memory; the route's own data grows with the routed part of
the block. Neither setting is in the flow.

Own checks and sign-off
-----------------------

The own checks ran on the final database beside the sign-off run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clocks``, slow corner
     - fails: core_clk 443.8 ps largest, 389.9 ps mean insertion, skew
       105.4 ps; rxa_clk 189.6 ps and 27.4 ps; rxb_clk 212.8 ps and
       46.3 ps; 97.9% of core_clk flops gated; SLVT 21.1% of cells
   * - ``make check-clocks``, fast corner
     - core_clk 332.5 ps largest, 277.6 ps mean, skew 90.8 ps
   * - ``make scan-shift``
     - passes: 30,117 scan flops on 17 chains, 5,998 bits compared on each,
       0 mismatches; its broken copy fails
   * - ``make reset-xcheck``
     - passes: 0 of 3 control outputs unknown; its broken copy fails
   * - ``make check-views``
     - passes; its broken copy fails

The swap stage swapped 7 cells from LVT to SLVT with every wire kept
(setup +7.0 ps). Fill and GDS took about a minute.

``signoff run --record`` at 14 cores took 2 h 5 min, beside the own checks
and the tests above, and ended:

::

    FAIL  electrical   6 of 13 items passed, 4686 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]
            fail slew/func/SS: 150 pins over; worst u_registers/_4881__clone_1/SE 0.4845 ns (at most 0.32) [open: ...]
    FAIL  slack        37 of 39 items passed, 4692 s
            fail hold/func/FF: -0.004201 ns (at least 0), u_group_a0/g_lane[1].u_former/run_time[12]$_DFFE_PP_/QN to u_group_a0/g_lane[1].u_decoder/set_time[13]$_DFFE_PP_/SI; 2 of 66350 endpoints miss
            fail hold/shift/FF: -0.004201 ns (at least 0), (the same path); 2 of 65134 endpoints miss
    SIGNOFF FAIL anatase_ltc (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other group passed: lock, design, size, structure, bench (18 of 18),
coverage (99.27% of lines, 98.39% of branches), crossings, equivalence,
LVS (7 of 7), grid, placement, DRC, mutants (27 of 30, 19 of 20 control),
the gate-level bench (24 of 24), rtl, macros, power, parasitics, corners,
IR (1.47% VDD, 1.40% VSS, estimate), constrained, exceptions, clocks
(28 of 28), sdc, routing (0 of 150,227 nets open, 0 shorts, 0 rule
violations, 1,397,766 um) and goals. Setup is met at every corner in both
modes (+7.0 ps func slow); hold is met at the slow (+20.5 ps) and typical
(+9.7 ps) corners. The slew items are on the pending list.

What follows
------------

- ``scan_out[0]``: the stitching joined chain 0's tail to the port on the
  tail's own net, and the tail stood next to the port, so no repair buffer
  came between. Every ``scan_out`` port now gets a buffer of its own
  (commit ``039b0ea``); rerun on run 17's placement, the stage gives all
  17 ports a buffer alone on the port's net.
- Fast hold: the ECO's hold margin is now 12 ps (commit ``feddf74``). On
  run 17's routed database its repair adds 2,899 cells (263 at 5 ps),
  changes 5,829 nets, moves no existing cell, and leaves +12.0 ps of fast
  hold on the estimates with setup unchanged (+10.9 ps).
- The ECO's extraction and report run in a third session (commit
  ``feddf74``): on this run's ECO database they give the same figures as
  above at 4.1 GB, where the router's session held 42.8 GB.
- Neither fix nor the clock stage's scan enable change (commit
  ``c753089``) has been in a whole run; the next is a clean-checkout
  ``make signoff``.
