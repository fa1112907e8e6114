Hold repair with the kept wires held
====================================

Run 26 takes run 24's layout (``runs/24_release.rst``) through the hold
repair stage of ``a6044f2``, which routes only the nets that the repair
changes and holds every other wire, then fill, GDS, the full sign-off run
and the own checks. It ran as ``make signoff`` in run 24's build folder
(which held run 25's hold stage), in a checkout of ``a6044f2``, at
``NUM_CORES`` 6, ``ROUTE_CORES`` 12, ``SIGNOFF_CORES`` 14 and
``SIGNOFF_ARGS=--record``, on the machine of runs 24 and 25 (15 cores,
47 GB of memory, 64 GB of swap). The RTL, the constraints and every stage
up to the threshold swap are run 24's. SRAM timing and power rest on the
typical-only SRAM models and are estimates.

Why
---

Run 25 met hold at every corner in both modes with four hold cells, but
its stage routed every net again from the global routes, because a route
on the kept wires stopped on DRT-1231 (``runs/25_hold_eco.rst``). That
whole route took 1 h 5 min, left one M4 spacing and end-of-line keep-out
fault between VDD and ``u_group_a1/g_lane[2].u_decoder/_0336_`` that
sign-off's ``routing`` failed, and redrew the clock wires: clock slew
69.575 ps against run 24's 69.466 ps at the same 11 pins, and lane group
B0's region skew 87.4 ps against 85.7 ps. With it, ``make signoff`` was
estimated at 6 h 19 min.

The stage
---------

``flow/eco_hold.tcl`` is run 25's repair (only its comments changed). It
added the same four HB4xp67 hold cells as in run 25
(``u_events/hold32041`` at ``queue_count[7]``, ``hold32042`` to
``hold32044`` on scan inputs) and left eight nets without wires.

``flow/eco_hold_route.py`` routes those eight nets and nothing else:

- It writes a DEF of the database and reads it, with the kit's LEFs, into a
  scratch design in a session of its own. There, each signal net whose
  wires reach a window (the changed nets' cells widened by 5 um) becomes
  a special net with its segments, vias and patches as special wires, so
  the router treats it as fixed; every other net and cell outside the
  windows is left out, and obstructions on M1 to M7 cover the die outside
  the windows.
- The router routes the eight nets there with the flow's layers and
  passes (global route, then detailed route to pass ``DRT_END_ITER``).
  Every new shape must lie inside a window.
- The routed wiring is written into the database with the wire encoder,
  as the DEF reader does, and compared with the scratch design's, length
  and every segment and via.
- The router's checker (``drt::check_drc``) then runs on the database over
  each window widened by 1 um. A marker between a routed net and any other
  shape becomes an obstruction over its area (widened by 0.01 um) for one
  more attempt, which routes the same nets again. Markers that involve
  held wires alone are left: the same checker reads them on run 24's
  layout, which sign-off's ``routing`` passed.

The checker is needed because the router does not judge every rule from
the side of a fixed shape. In the first attempt the scratch route ended
with 0 violations, and the checker on the database read one corner
spacing fault on M2 between a patch of the new route of
``u_group_a1/g_lane[1].u_former/_0201_`` and the corner of a via of
``u_group_a1/g_lane[1].u_former/net9270`` at (59.608, 166.482) um. The
second attempt, with an obstruction there, ended with no marker on a
routed net (38 markers on held wires alone in the windows). Releasing the
held net instead, tried once before this run on the same layout, moved the
fault on to a clock net (``u_group_a1/g_lane[1].u_decoder/_1526__clone_10_gclk``)
in the next attempt, which would have redrawn clock wires.

No other wire of the layout changed: every signal net but the eight keeps
the ECO route's wires, clock nets included.

Stage times
-----------

``make signoff`` was not run in one piece: the stages up to the swap are
run 24's, whose databases were used as they were, and the ECO extraction
was timed on run 24's ECO database. The ECO stage's extraction session
now only extracts (``flow/eco_extract.tcl``); its reports are ``make
eco-report``. On run 24's ECO database it wrote the same SPEF as run 24's
report session, byte for byte but for the date line, in 85 s. The stamp
of the ECO stage changed with its file list (``eco_report.tcl`` became
``eco_extract.tcl``) and was written with its new content and its old
date, so that ``make`` kept run 24's ECO databases; the repair and route
scripts of the stage did not change.

Run 24's table split the ECO report session and the swap by file dates
(9 min 51 s and 10 min 32 s); by the times in their logs they took
13 min 48 s and 6 min 35 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Run
   * - synthesis to the route stage's pass 0
     - 1 h 16 min 34 s
     - 24
   * - ECO repair
     - 17 min 43 s
     - 24
   * - ECO route
     - 1 h 8 min 33 s
     - 24
   * - ECO extraction (``flow/eco_extract.tcl``)
     - 1 min 25 s
     - 26, on run 24's ECO database
   * - threshold swap
     - 6 min 35 s
     - 24
   * - hold repair (three corners)
     - 9 min 26 s
     - 26
   * - hold route, two attempts
     - 4 min 40 s
     - 26
   * - fill, final views and GDS
     - 59 s
     - 26
   * - stages, synthesis to GDS
     - 3 h 5 min 55 s
     -
   * - full sign-off run (14 cores)
     - 2 h 8 min 25 s
     - 26
   * - ``make signoff`` to the sign-off verdict
     - 5 h 14 min 20 s
     -

``make signoff`` therefore takes 5 h 14 min, over the 5-hour aim. The
stages take 3 h 6 min against 3 h 4 min in run 24, with the hold stage
added; the sign-off run took 2 h 8 min against 1 h 47 min in run 24 and
2 h 7 min in run 25. Its routing group ended at 7,701 s and its clock
group at 7,202 s, against 6,427 s and 5,351 s in run 24. Nothing else ran
on the machine; in the run's last half hour one or two jobs ran at a time
(a shift-mode timing audit alone for at least 18 minutes, and the routing
group's split tiles one after another).

Sign-off
--------

``signoff run --record`` at 14 cores ended:

::

    PASS  electrical   13 of 13 items passed, 4060 s
    PASS  slack        39 of 39 items passed, 4071 s
    OPEN  clocks       26 of 28 items passed, 7202 s
            fail slew/func/TT: 69.588 ps (at most 60), u_bank_b1/clock_open$_SDFF_PP0_/CLK; 11 of 30141 pins over [open: ...]
            fail slew/shift/TT: 69.588 ps (at most 60), u_bank_b1/clock_open$_SDFF_PP0_/CLK; 11 of 30141 pins over [open: ...]
    PASS  routing      5 of 5 items passed, 7701 s
    OPEN  goals        7 of 8 items passed, 0 s
    SIGNOFF OPEN anatase_ltc (not signed off): 26 passed; open: clocks, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing passes: 0 rule violations, 0 of 153,548 signal nets open, 0
shorts, 1,368,583 um of wire. Hold is met at every corner in both modes:
+4.2 ps at the fast corner (an SRAM input of ``u_bank_a3``, so an
estimate), +10.0 ps typical and +13.1 ps slow. Setup is met at every
corner: +7.2 ps at the slow corner (run 24's figure), +136.0 ps typical,
+201.0 ps fast; shift +257.4 ps. Pin slew and capacitance pass
(``electrical`` 13 of 13), port skew passes (core_clk 38.5 ps against
44.4). DRC (3 of 3), LVS (7 of 7), parasitics, IR (1.43% VDD, 1.82% VSS,
estimate), equivalence (6 of 6), the gate-level bench (24 of 24),
coverage (99.28% of lines, 98.41% of branches) and mutants (27 of 30,
19 of 20 control) pass.

Clock slew stays open on its row, and is 0.12 ps worse than in run 24:
69.588 ps against 69.466 ps at ``u_bank_b1/clock_open``. The 11 pins over
the limit are the 11 register sinks of the leaf clock net
``clk_level_531_out``, and two others of them timed on both databases
read 0.12 ps more as well. The clock wires are run 24's: a
comparison of the two databases finds every signal and clock net's
segments and vias equal but for the changed nets. The new route of
``u_events/_00130_`` (``hold32044`` and ``detail_drop_count[11]``) runs on
M3 18 nm from that leaf's wires, and its coupling adds load to the leaf.
The flow's own extraction and timer at the typical corner read 69.466 ps
on run 24's database and 69.588 ps on run 26's, as sign-off does.

Own checks
----------

``make signoff`` ran the own checks after sign-off. ``make check-clocks``
fails as before, with run 24's figures but one: core_clk 423.6 ps
largest, 383.1 ps mean, skew 90.1 ps at the slow corner (310.8, 272.3 and
70.8 ps fast), every region over the plan's 40 ps at the slow corner
(banks 49.2 ps, against 49.1 ps in run 24, to lane group B0 85.7 ps);
rxa_clk 185.0 and 27.5 ps, rxb_clk 213.1 and 50.6 ps; 97.9% of core_clk
flops gated; SLVT 19.8% of cells. ``make scan-shift`` (17 of 17 chains),
``make reset-xcheck`` (0 of 3 control outputs unknown), the floorplan
check and ``make check-views`` pass, and each broken copy fails.

After the run
-------------

The stage at ``HEAD`` keeps new wires from clock wires: in the scratch
design, an obstruction over each held clock wire's segments and vias on
M3 to M7, widened by 0.072 um. Its route of run 24's layout (the same
repair database, two attempts as in run 26) keeps every new wire at least
90 nm from any clock wire on M3 to M7 and 54 nm on M2, and the flow's
extraction and timer then read 69.468 ps at ``u_bank_b1/clock_open``
(69.466 ps on run 24's database, 69.588 ps on run 26's). It has not been
through sign-off. A keep-out on M2 as well left the scratch route with
one violation after its last pass, which stops the stage, and was not
taken.
