ECO with port register clocks and slew buffers, on run 21's route
=================================================================

Run 22 is ``make signoff ROUTE_CORES=8 SIGNOFF_CORES=14`` on commit
``6c98f7d`` in a build folder that holds run 21's stage files up to the
route stage (synthesis to the pass-0 route of commit ``5cf1c23``, whose
inputs this commit does not change, so that their content stamps held).
It ran the ECO stage of ``6c98f7d``, the swap stage, fill, GDS, the full
``signoff run`` (without ``--record``) and the own checks, on a machine
with 15 cores, 47 GB of memory and 64 GB of swap. It is not a release run:
nothing before the ECO stage was run again. SRAM timing and power rest on
the typical-only SRAM models and are estimates.

Two changes in the ECO stage, both before its timing repair:

- Port register clocks (``flow/eco_port_clock.tcl``). Sign-off holds each
  register on a port path within 5% of the period (44.4 ps) of the mean
  core_clk arrival, from which the port budgets count. In run 21 the head
  of a scan chain in lane group B0,
  ``u_group_b0/g_lane[2].u_former/run_length[13]``, fed by ``scan_in``,
  arrived 46.2 ps after the mean. The step times every core_clk clock pin
  at the slow corner on the extraction, in a session of its own, and moves
  each port register more than 2.5% of the period (22.2 ps) from the mean
  to the net of its own buffered subtree (below the same clock gate, or
  the same trunk) that brings it nearest the mean, within 50 um, if that
  gains 5 ps.
- Slew on the extracted wires. ``repair_design`` sizes repeaters on the
  placement estimate of each net, so it reported its 20 slew violations
  repaired and left 14 pins over on the extraction (as in run 21). Each
  net that reaches 85% of the 320 ps limit on the extraction now gets a
  ``BUFx4f`` beside its driver, so that the driver sees a short stub; a
  BUFx2 or BUFx3 driver becomes a BUFx4f instead.

ECO
---

Figures are on the flow's own extraction, with run 21's in brackets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass-0 route
     - Repaired, on estimates
     - After the ECO's route
   * - setup, func, slow
     - -33.9 ps
     - +11.0 ps (+11.4)
     - +2.8 ps (+5.2)
   * - hold, func, fast
     - -11.4 ps
     - +12.0 ps (+12.0)
     - +2.4 ps (+4.6)
   * - SRAM input hold, fast (estimate)
     - -4.2 ps
     - +12.0 ps (+12.0)
     - +6.3 ps (+7.9)
   * - shift, fast setup and hold
     - +561.2 ps, -10.2 ps
     -
     - +561.7 ps, +3.6 ps (+560.3, +8.0)
   * - pins over the slew limit
     - 123
     - 0 (14)
     - 17 (36), all on one net of ``u_rules/g_lane[4].u_lane``, 330.2 ps
       worst
   * - largest port register distance from the mean core_clk arrival, slow
     - 44.8 ps (mean of 25,170 clock pins 380.2 ps)
     - about 36.0 ps (the step's estimate)
     - 35.2 ps (mean 380.2 ps), against sign-off's 44.4 ps

The port register step found 145 port registers. It moved five: four
event-region queue registers clocked 24 to 30 ps before the mean went to
a later leaf of their own gate (about 379.7 ps), and ``run_length[13]``
went from its ``BUFx2`` leaf (425.1 ps) to the net of the regional gate
clone above it (about 399.7 ps). Of the other registers over 22.2 ps, the
event output registers (``evt_data``, 34 ps early to 31 ps late) and two
chain ends of the rule region (``tail_time[9]`` and ``tail_time[14]``,
36 ps late) found no net under their own gate within 50 um that moves
them 5 ps; they stay inside the limit.

The slew step found 62 nets at 272 ps or more after ``repair_design``,
buffered 50 beside their driver, made 4 driving buffers stronger and left
8 that strong buffers (BUFx5 to BUFx10) drive. Repair then added 2,708
cells (2,645), resized 59 (79) and changed 5,520 nets (5,454).

Router threads and memory
-------------------------

The ECO's whole route ran at 8 threads against run 21's 12. Pass 0
reached its 10%, 20% and 30% marks at 2 min 9 s, 4 min 10 s and
6 min 37 s (run 21: 2 min 9 s, 4 min 4 s, 6 min 36 s), with 35.5 GB
resident at 30% (36.3 GB) and 45.9 GB at 80%, and ended after 32 min 37 s
(29 min 28 s) with 54,699 violations (54,502). The router's memory grows
with the routed part of the block, not with its threads, so fewer threads
do not bring it under 38 GB. Over the whole route, 8 threads were slower
once the machine swapped (up to 11 GB):

.. list-table::
   :header-rows: 1

   * - Pass
     - 8 threads (run 22)
     - 12 threads (run 21)
   * - pin access
     - 9 min 3 s
     - 8 min 41 s
   * - 0, 1, 2, 3
     - 32 min 37 s, 38 min 7 s, 27 min 20 s, 13 min 27 s
     - 29 min 28 s, 31 min 43 s, 18 min 21 s, 8 min 6 s
   * - violations after passes 0 to 3
     - 54,699; 9,144; 6,830; 238
     - 54,502; 9,367; 6,865; 194
   * - passes to 0 violations
     - 5 (14 after pass 4)
     - 7
   * - whole ``detailed_route``
     - 2 h 3 min (7,402.6 s)
     - 1 h 39 min (5,946.0 s)
   * - router's peak memory
     - 47.7 GB
     - 47.8 GB

So the route stays at 12 threads (``ROUTE_CORES``), and the 38 GB aim is
not met by any thread count: the router holds about 41 GB of its own once
pass 0 has covered the block.

The slew figure after the route shows what the extracted-wire step cannot
reach: the one net left over 320 ps is one that ``repair_design`` itself
had buffered, so the step saw it on the placement estimate (under
272 ps) and not on wires. ``repair_design`` in the ECO now takes the
20% slew and capacitance margin that the earlier repairs use (commit
``cf30792``); that change has not been through a route yet. On run 21's
pass-0 extraction it repairs 124 nets where it repaired 20, and leaves
19 nets at 85% of the limit for the extracted-wire step (62 before).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - ECO repair, with the port register session (4 min 6 s)
     - 18 min 9 s
   * - ECO route, a whole route at 8 threads
     - 2 h 3 min 38 s
   * - ECO extraction and report, with the port register session after the
       route (6 min 33 s)
     - 20 min 29 s
   * - threshold swap (2 cells to SLVT, setup +2.8 to +5.4 ps)
     - 8 min 41 s
   * - fill, final views and GDS
     - 1 min 16 s

Test sessions ran beside the ECO report and the swap stage, so their times
are a few minutes long.

Sign-off
--------

``signoff run`` at 14 cores started on the final database at 06:09, with
no own check beside it. What it had printed when this record was written
(1 h 14 min in):

::

    PASS  lock, size, design, structure, bench (18 of 18), coverage, lvs (7 of 7),
          equiv (6 of 6), placement, mutants, drc, grid, gatesim (24 of 24), rtl,
          crossings, power, parasitics, corners
    OPEN  electrical   11 of 13 items passed, 3946 s
            fail slew/func/FF: 17 pins over; worst u_rules/g_lane[4].u_lane/_2709_/A2 0.3302 ns (at most 0.32), u_rules/g_lane[4].u_lane/_2708_/B 0.3301 ns (at most 0.32) [open: ...]
            fail slew/shift/FF: 17 pins over; worst u_rules/g_lane[4].u_lane/_2709_/A2 0.3302 ns (at most 0.32) [open: ...]
    PASS  slack        39 of 39 items passed, 3950 s

Slew now passes at the slow and typical corners (20 pins over at the slow
corner in run 21), and the 17 pins at the fast corner are the one net
that the flow's extraction showed, 10.2 ps over. Setup and hold pass at
every corner in both modes. The ``clocks`` group, which holds port skew
(1 h 46 min in run 21), and ``routing``, ``ir``, ``sdc``, ``exceptions``
and ``constrained`` had not reported; their results are not known from
this run.
