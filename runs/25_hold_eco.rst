Hold repair on the routed layout of the mended RTL
==================================================

Run 25 takes run 24's layout (``runs/24_release.rst``) through the hold
repair stage (``make hold-eco``), then fill, GDS, the full sign-off run and
the own checks. It ran as ``make signoff`` in run 24's build folder, in a
checkout of ``d54e2d9``, at ``NUM_CORES`` 6, ``ROUTE_CORES`` 12,
``SIGNOFF_CORES`` 14 and ``SIGNOFF_ARGS=--record``, on the machine of run
24 (15 cores, 47 GB of memory, 64 GB of swap). The RTL, the constraints and
every stage up to the threshold swap are unchanged since run 24, whose
databases up to ``5_4_swap.odb`` it used as they were. SRAM timing and
power rest on the typical-only SRAM models and are estimates.

Why
---

Run 24 missed hold at the fast corner by 8.9 ps in both modes, at
``u_events/queue_count[4]`` to ``queue_count[7]``. The ECO's port register
step had moved ``queue_count[7]`` to a later leaf, the ECO's hold repair
left the path at +12.0 ps on its estimates, and the ECO's whole route took
20.9 ps of it. No stage after that route repaired hold: the swap stage
repairs setup only.

The stage
---------

``flow/eco_hold.tcl`` reads the swap stage's database with the ECO route's
extraction at the slow, typical and fast corners and repairs hold with a
4 ps margin and a 5 ps setup margin. ``flow/eco_hold_route.tcl`` then routes
every net again from the global routes, as the ECO's route does, and
``flow/eco_hold_report.tcl`` extracts and reports both modes at the three
corners, with the hold slack at each of the 13 registers that the port
register step moved.

The route stage of the first start (``f5731d7``) routed on the kept wires
of every other net. It stopped twice on DRT-1231, at the ``SE`` pins of
``u_rules/g_lane[9].u_lane/head_fields[14]`` and
``u_group_b1/g_lane[1].u_former/first_record[70]``, scan flops far from
the four new cells, each after 12 to 16 minutes; the router's count of
violations rose from 11 to 50 to 76 over the attempts in one session, and
the third attempt was stopped by hand. ``drt::check_drc`` on the
repaired database read 2,511 violations on the ECO's routed wires as read
back from the database (1,676 end-of-line keep-outs, 427 metal spacing,
205 corner spacing, 148 end-of-line spacing, 55 minimum width), over the
whole die, on wires that passed sign-off's DRC in run 24. The router sets
out to repair them and finds no access point for the pins of a routed net
that it rips up. ``d54e2d9`` routes every net again from the guides
instead. The repair's database (``5_5_hold_placed.odb``) was kept: its
script changed only in comments between the two commits, and the stamp of
its target was set to the new content by hand, so that the stage went on
from the route.

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - Before (run 24's layout)
     - Repaired, on estimates
     - After the whole route
   * - setup, func, slow
     - +7.2 ps
     - +7.2 ps
     - +4.4 ps
   * - hold, func, slow / typical / fast
     - +8.1 / +0.3 / -8.9 ps
     - +13.2 / +10.0 / +4.2 ps
     - +11.9 / +8.9 / +3.8 ps
   * - hold, shift, slow / typical / fast
     - +8.1 / - / -8.9 ps
     -
     - +11.9 / +8.9 / +3.8 ps
   * - endpoints under 4 ps of hold, fast
     - 4
     - 0
     - 0 under 0 ps
   * - hold at ``queue_count[7]``, fast, func / shift
     - -8.9 ps
     - +22.7 ps
     - +25.7 / +23.1 ps
   * - lowest hold at a moved register, fast
     - -8.9 ps (``queue_count[7]``)
     - +4.9 ps (``u_bank_b1/clock_open``)
     - +3.8 ps (``u_bank_b1/clock_open``)
   * - pins over the slew and capacitance limits
     - 0, 0
     -
     - 0, 0

Repair inserted four HB4xp67 hold cells (``u_events/hold32041`` at
``queue_count[7]``, and three on scan inputs at 2.3 to 3.9 ps) and changed
nothing else; eight nets changed. The whole route ended with 0 violations
after pass 5 (54,942 after pass 0, then 9,201, 7,174, 211, 7 and 0,
against 54,859, 9,738, 7,207, 201, 7, 1, 1 and 0 in run 24's ECO route),
in 1 h 5 min 21 s at 12 threads, peak 47.8 GB, with up to 13.7 GB in swap.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - hold repair session (three corners, most of it reading the
       parasitics)
     - 8 min 12 s
   * - route on the kept wires (``f5731d7``), stopped
     - 41 min in three attempts (the third stopped by hand), discarded
   * - whole route (``d54e2d9``)
     - 1 h 5 min 35 s
   * - extraction and report of both modes
     - 13 min 27 s
   * - fill, final database and GDS
     - 56 s
   * - full sign-off run (14 cores)
     - 2 h 6 min 53 s (7,613 s to the last group), beside the own checks

Sign-off
--------

``signoff run --record`` at 14 cores ended:

::

    PASS  electrical   13 of 13 items passed, 3426 s
    PASS  slack        39 of 39 items passed, 3433 s
    OPEN  clocks       26 of 28 items passed, 6498 s
            fail slew/func/TT: 69.575 ps (at most 60), u_bank_b1/clock_open$_SDFF_PP0_/CLK; 11 of 30141 pins over [open: ...]
            fail slew/shift/TT: 69.575 ps (at most 60), (the same pin); 11 of 30141 pins over [open: ...]
    FAIL  routing      4 of 6 items passed, 7613 s
            fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: VDD and u_group_a1/g_lane[2].u_decoder/_0336_ at 132.303 164.445 um
            fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: VDD and u_group_a1/g_lane[2].u_decoder/_0336_ at 132.303 164.445 um
    OPEN  goals        7 of 8 items passed, 0 s
    SIGNOFF FAIL anatase_ltc (not signed off): 25 passed; failed: routing; open: clocks, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold is met at every corner in both modes: +3.8 ps at the fast corner,
+8.9 ps typical and +11.9 ps slow, the flow's figures to the tenth of a
ps. Setup is met at every corner (+4.4 ps at the slow corner, +137.2 ps
typical, +201.6 ps fast; shift +253.1 ps). Pin slew and capacitance pass
(``electrical`` 13 of 13), port skew passes (core_clk 38.7 ps against
44.4), and clock slew is unchanged in substance (69.6 ps at the same 11
pins, on its pending row). DRC (3 of 3), LVS (7 of 7), parasitics, IR
(1.43% VDD, 1.81% VSS, estimate), equivalence (6 of 6), the gate-level
bench (24 of 24), coverage (99.28% of lines, 98.41% of branches) and
mutants (27 of 30, 19 of 20 control) pass; routing has 1,368,473 um of
wire.

The routing group fails on one place: sign-off's router-rule check reads
an M4 spacing and end-of-line keep-out violation between the VDD grid
and the net ``u_group_a1/g_lane[2].u_decoder/_0336_`` at (132.303,
164.445) um. The stage's route ended with no violation on the router's
own count, and sign-off's DRC deck passes, so only the router-rule check
sees it. Run 24's route passed that check. It is a new miss of this
run's route, not mended here: the next step is to route that one net
again on the final database, and a route on kept wires has the
DRT-1231 trouble described above.

Own checks
----------

The own checks ran on the final database beside sign-off (35 min).
``make check-clocks`` fails as before: core_clk 421.6 ps largest, 382.0 ps
mean, skew 89.4 ps at the slow corner (310.1, 271.4 and 71.1 ps fast),
every region over the plan's 40 ps at the slow corner (banks 49.7 ps to
lane group B0 87.4 ps); rxa_clk 186.1 and 28.6 ps, rxb_clk 211.7 and
49.4 ps; 97.9% of core_clk flops gated; SLVT 19.8% of cells. ``make
scan-shift`` (17 of 17 chains, 0 mismatches), ``make reset-xcheck``
(0 of 3 control outputs unknown), the floorplan check and ``make
check-views`` pass, and each broken copy fails.
