Routed rebuilt tree with the scan enable repair, ECO and sign-off
================================================================

Run 15 routed the database that run 14's next pass left at global route
(flow commit ``8f10542``: the scan enable nets repaired at the clock stage
and at global route), ran the post-route ECO of commit ``9eceee6``, fill and
GDS, and judged the layout with ``signoff run --record`` at 12 cores. The
stages up to global route were built in a build folder that already held
run 13's placement, not from a clean checkout. SRAM timing and power rest on
the typical-only SRAM models and are estimates.

Detailed route
--------------

The route took 1 h 6 min 54 s at 12 threads and peaked at 47.7 GB, with up
to 14 GB in swap during the second pass. The passes converged as in run 14.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after
     - Time
   * - pin access and track assignment
     -
     - 6 min 20 s
   * - 0
     - 53,423
     - 17 min 40 s
   * - 1
     - 9,404
     - 23 min 5 s
   * - 2
     - 7,148
     - 17 min 12 s
   * - 3
     - 251
     - 8 min 10 s
   * - 4
     - 6
     - 37 s
   * - 5
     - 0
     - 4 s

Post-route ECO
--------------

The ECO stage now reads the constraints after the extracted parasitics.
The port budgets count from the register nearest the mean clock arrival,
which the constraints pick when they are read, and in run 14 the stage
picked it on wires of no length: it read +1.1 ps of hold at the fast corner
where sign-off read -8.1 ps at ``scan_in[6]``. Setup repair now asks for a
10 ps margin, because the routes of the changed nets took 7.5 ps of the
slack that repair left on their estimates in run 14.

Figures are on the flow's own extraction, functional mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (before)
     - Repaired, on estimates
     - After the ECO route
   * - setup, slow
     - -17.7 ps
     - +1.7 ps
     - -13.5 ps
   * - hold, slow
     - -3.6 ps
     - +16.3 ps
     - +14.1 ps
   * - hold, fast
     - -22.4 ps
     - +5.0 ps
     - +1.1 ps
   * - SRAM input hold, fast (estimate)
     - -15.8 ps
     - +5.0 ps
     - +5.0 ps
   * - shift mode, setup and hold, worst corner
     - +414.2 ps, +5.4 ps
     -
     - +414.1 ps, +5.4 ps
   * - pins over the slew limit
     - 215
     - 122
     - 161

Repair added 225 cells and resized 32, and 530 nets changed. The first
route attempt stopped after 11 min with DRT-1231 on the ``SE`` pin of
``u_group_b0/g_lane[3].u_former/second_record[18]``. The stage destroyed
that net's wire and routed again: 1,790 violations after the first pass,
then 87, 54, 1, 1 and 0, in 43 min at up to 46.6 GB. The whole stage took
79 minutes, of which 54 in the detailed router and 12 in the two
extractions.

Even with a 10 ps margin asked, setup repair ended at +1.7 ps on the
estimates, and the routes of the changed nets took 15.2 ps of it. The
repair cannot see that loss, since it estimates every net it touches from
placement.

Scan enable slew
----------------

The pins over the slew limit are again ``SE`` pins of clock gate clones,
now 215 before the ECO against 3,499 in run 14. The worst,
``u_registers/_4881__clone_1/SE`` at 606 ps, sits on a net of 124 loads in
a 38 x 30 um box, driven by a ``BUFx24``. Its extraction holds 41 fF and
16.7 kohm of wire in all, so the far pins see a long RC ladder. Repair
judges such a net on its placement estimate, which meets the limit, and so
leaves it. The scan enable tree needs its fanout bounded where the clone
gates are made, so that no net depends on one long ladder.

Threshold swap stage
--------------------

A swap between the LVT and SLVT flavours of a cell keeps its footprint and
its pins (the two LEF views differ only in the implant layer), so it
needs no new route. A new stage after the ECO (``make swap``,
``flow/eco_swap.tcl``) reads the ECO's extraction and runs
``repair_timing -sequence vt_swap -match_cell_footprint`` with every other
move turned off. It then stops on any change other than a flavour swap in
place.

Run on this run's ECO database, the first try replaced a hold cell
(``HB4xp67``) with a ``BUFx4_ASAP7_75t_SL`` of the same footprint, and the
stage's check stopped it. The stage now keeps the hold cells with
``set_dont_touch``. The second try swapped 11 cells in 8.5 minutes and took
setup at the slow corner from -13.5 to -3.7 ps, with hold unchanged
(+14.1 ps slow, +1.1 ps fast) and SLVT at 21.3% of the cells. The three
endpoints left are enables of the event region's local gate clones
(``u_events/_12665__clone_6/ENA``). The OpenROAD session stops with
signal 11 on the first swap unless the global router's incremental mode
is open, so the stage opens it.

The stage was added after this run's layout was built: the sign-off below
judges the ECO database without the swaps.

Sign-off
--------

``signoff run --record`` at 12 cores took 2 h 19 min and ended with
``SIGNOFF FAIL`` (25 checks passed). Lock was not applicable, since the run
was made from a checkout without the locked limits beside it.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 14
     - Run 15
   * - setup, func, slow
     - -6.9 ps, 11 endpoints
     - -13.5 ps, 6 of 66,636 endpoints (32.7 ps in all)
   * - hold, func and shift, three corners
     - -8.1 ps FF at ``scan_in[6]``
     - met, +1.1 ps FF
   * - slew
     - up to 514.5 ps on 740 to 861 pins
     - up to 606.4 ps on 107 to 157 ``SE`` pins
   * - crossings
     - fail (a shift-mode entry that matched nothing)
     - pass
   * - routing, DRC, LVS, clocks, IR drop (1.47% VDD, 1.40% VSS, estimate)
     - no verdict on routing and IR drop
     - pass

The slack check also failed on the pending rows for hold, since nothing
failed under them; they are removed. The worst setup path runs from
``u_core_reset/reset_retime2`` to
``u_group_b1/g_lane[0].u_former/first_record[104]``. ``runs/signoff.csv``
holds this run's figures. The own checks passed on the same layout apart
from the clock check: 17 of 17 scan chains shift, no control output is
unknown after reset, the views agree with flat timing within 1 ps, and the
floorplan check passes; each failed on its broken copy.

Clock check on the routed layout
--------------------------------

``make check-clocks`` on the final database (the flow's extraction at each
corner, constraints' derates, midpoint arrivals at every flop and SRAM
clock pin):

.. list-table::
   :header-rows: 1

   * - Clock or region
     - Mean, slow (ps)
     - Largest, slow (ps)
     - Skew, slow (ps)
     - Mean, fast (ps)
     - Largest, fast (ps)
     - Skew, fast (ps)
   * - core_clk
     - 383.8
     - 435.2
     - 102.8
     - 272.3
     - 321.9
     - 85.1
   * - lane group A0
     - 375.1
     - 398.5
     - 66.2
     - 264.0
     - 285.9
     - 49.2
   * - lane group A1
     - 378.9
     - 402.7
     - 65.0
     - 268.4
     - 288.4
     - 45.7
   * - lane group B0
     - 386.9
     - 428.9
     - 88.0
     - 276.3
     - 318.2
     - 73.6
   * - lane group B1
     - 387.8
     - 426.3
     - 80.8
     - 275.2
     - 309.3
     - 61.4
   * - rule region
     - 386.2
     - 435.2
     - 87.8
     - 273.7
     - 321.9
     - 72.8
   * - history banks
     - 377.4
     - 406.5
     - 49.7
     - 271.8
     - 297.8
     - 42.3
   * - event region
     - 381.5
     - 410.7
     - 58.8
     - 273.0
     - 302.2
     - 47.7
   * - rxa_clk
     - 174.7
     - 187.7
     - 30.4
     - 118.5
     - 128.9
     - 22.1
   * - rxb_clk
     - 183.5
     - 206.9
     - 44.9
     - 126.1
     - 149.1
     - 36.5
   * - apb_clk
     - 72.5
     - 77.6
     - 10.1
     - 46.9
     - 49.4
     - 6.2

The largest core_clk insertion fell from 591.7 ps (run 11) to 435.2 ps,
still over the 350 ps limit, and the skew rose from 80.4 to 102.8 ps. On
the routed wires the rule region and lane groups B0 and B1 spread most.
The check found the plan's
gates: 286 clones on the rule region's one enable, 25,170 core_clk sinks
below a local and a regional level, 97.9% of core_clk flops behind a gate
and 21.2% SLVT cells.
