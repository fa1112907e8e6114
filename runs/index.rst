Runs
====

One row for each run that decided something. WNS and TNS are core_clk
setup at the slow corner in func mode, at the stage reached, with ideal
clocks before a tree is built. Overflow is global routing overflow, and DRC
the detailed router's count.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - 01 first synthesis
     - c63f7bc
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 124,290 cells, 29,756 um2 (8 engines)
   * - 02 first placement
     - before c63f7bc
     - placement and repair
     - -295.3
     - -81,093
     - not run
     - n/a
     - n/a
     - 168,581 cells, core 309.96 x 206.82 um
   * - 03 pipelined rule region
     - c63f7bc
     - placement and repair
     - +10.5
     - 0
     - not run
     - n/a
     - n/a
     - 124,290 cells
   * - 04 placement after reset fixes
     - 251a424
     - placement and repair
     - +0.1
     - 0
     - not run
     - n/a
     - n/a
     - 124,335 cells, core 291.44 x 194.40 um, 57.1%
   * - 05 clock tree trial
     - 6fa4b32
     - stock tree, setup repair (stopped in hold repair)
     - -191.1
     - not recorded
     - -230.0 (26,952 endpoints)
     - n/a
     - n/a
     - as run 04
   * - 06 stock tree measured
     - 9f4226d
     - stock tree and setup repair, clock check
     - -143.7
     - -7,442.8
     - -229.2 before hold repair
     - n/a
     - n/a
     - core_clk insertion 796 ps, skew 137 ps at the slow corner
   * - 07 planned trunk
     - 8d75a1b
     - trunk, leaf trees, balancing, setup and hold repair
     - -28.5
     - -265.0
     - -111.4 after 37,894 hold buffers
     - n/a
     - n/a
     - 127,513 cells, core 293.65 x 196.02 um; core_clk insertion 734 ps, skew 165 ps
   * - 08 global route
     - bc2e2f3
     - global route; detailed route started on new guides
     - -53.3
     - -1,692.2
     - -87.7 after 37,894 hold buffers
     - 0
     - not finished (72,746 after the first pass of an earlier attempt)
     - 180,115 instances with the clock, hold and repair buffers
   * - 09 first full pass
     - e9252dd
     - hold repair with delay cells, global route, detailed route (first
       pass only), fill, GDS
     - -65.6 at global route
     - -2,461.2
     - -43.0 at global route, after 27,351 hold cells
     - 0
     - 55,082 after the first pass; 9,455 after the second (two-pass run,
       database lost)
     - 177,640 instances after hold repair
   * - 10 full sign-off
     - ca284f7 (layout of run 09)
     - full ``signoff run`` in both modes at three corners, recorded
     - -65.2 (sign-off, func, slow)
     - -1,090 (105 endpoints)
     - -40.9 func fast (326 endpoints); -104.1 removal in shift
     - 0
     - 55,082 (router); sign-off: 5,384 route shorts, 2,854 LVS shorts,
       17 DRC rules
     - cell area 25,489 um2 in a core of 57,562 um2; 61.4 mW (estimate)
   * - 11 clean route
     - b706deb
     - detailed route to zero violations (8 passes), fill, GDS; sign-off
       drc, lvs and routing pass
     - as run 10 until re-timed
     - as run 10
     - as run 10
     - 0
     - 0 after pass 7
     - 169,481 cells placed, 66.2% of the core, 594,470 fillers
   * - 12 full sign-off, clean layout
     - adec99c (layout of run 11)
     - full ``signoff run``, ended by the session in its timing audits
     - -64.6 (sign-off, func, slow)
     - -1,118 (97 endpoints)
     - -36.6 func fast (322 endpoints); -103.0 removal in shift
     - 0
     - 0; sign-off drc and lvs pass
     - as run 11
   * - 13 clock rebuilt
     - ad3259b (first pass); 3b449a5 without the bank gate clones (second)
     - clock stage to the revised plan, hold repair in both modes, global
       route
     - -49.6 at global route (82 endpoints); second pass -33.1
     - -1,227.5; second pass -388.7
     - -38.0 at global route (714 endpoints) after 13,097 hold cells;
       second pass -158.8 after 11,830, not yet analysed
     - 0
     - not routed
     - 128,214 cells placed; 149,713 nets routed globally, 1,663,721 um
   * - 14 rebuilt tree routed
     - 2ad2cfc (route); 8f10542 (ECO)
     - hold in one session per mode, global route, detailed route, ECO,
       fill, GDS, sign-off run
     - -2.0 at global route; -19.6 routed, -6.9 after the ECO (extracted)
     - -2.0 at global route
     - 12,564 hold cells; -30.2 at global route (28 endpoints); +1.1 fast
       after the ECO
     - 0 (34.3%, 1,660,787 um)
     - 0 after pass 4 (57 min); 2,078 after the ECO's route
     - 148,472 cells placed
   * - 15 routed with the scan enable repair
     - 8f10542 (to detailed route); 9eceee6 (ECO)
     - detailed route, ECO, fill, GDS, sign-off run, own checks
     - -0.4 at global route; -17.7 routed, -13.5 after the ECO
       (extracted)
     - -0.5 at global route; -32.7 after the ECO
     - 11,972 hold-repair cells in the final netlist; +1.1 fast after
       the ECO
     - 0 (34.4%, 1,666,292 um)
     - 0 after pass 5 (67 min); 0 after the ECO's route
     - 148,660 cells placed
   * - 16 release run, clean checkout
     - 01c850a
     - whole ``make signoff`` from an empty build: every stage, ECO, swap,
       fill, GDS, sign-off run, own checks
     - -0.4 at global route; -22.1 after the ECO, +5.2 after the swap
       (extracted)
     - -0.5 at global route; 0 after the swap
     - +3.5 fast after the ECO and swap
     - 0 (34.4%, 1,666,292 um)
     - 0 after pass 7 (76 min); 0 after the ECO's route; sign-off: 11
       nets left open by the swap stage
     - 148,678 cells
   * - 17 release run, clean checkout
     - f3071f1
     - whole ``make signoff`` from an empty build, stopped in the ECO
     - 0.0 at global route; -21.8 routed (extracted), +10.9 repaired on
       estimates
     - 0.0 at global route
     - 12,495 hold cells; -31.4 at global route; -32.9 fast routed
     - 0 (1,661,402 um)
     - 0 after pass 5 (64 min); the ECO's route stopped twice on
       DRT-1231, then left 1,923
     - 147,912 cells at global route
   * - 18 gate test enables from the nearest scan flop
     - f3071f1 and the clock stage change
     - clock stage, hold repair, global route, from run 16's placement
     - -0.4 after the clock stage; 0.0 at global route
     - 0.0 at global route
     - 59 and 12,515 hold cells; -2.6 at global route
     - 0 (33.7%, 1,632,709 um)
     - not routed
     - not counted
   * - 19 ECO rerun, wires beside changed cells removed
     - c3b1961
     - ECO stage on run 17's routed database
     - as run 17
     - as run 17
     - as run 17
     - n/a
     - stopped on DRT-1231 at run 17's two pins; stopped by hand
     - 263 cells added, 11,560 more nets unrouted
   * - 20 ECO with a whole route, then sign-off
     - f3071f1 to detailed route (run 17); 5cb189c (ECO)
     - ECO (repair, whole route in its own session), swap, fill, GDS,
       sign-off run, own checks
     - -21.8 routed; -5.5 after the ECO, +7.0 after the swap (extracted);
       sign-off +7.0
     - 0 after the swap (-7.9 after the ECO)
     - -4.2 fast in sign-off (2 of 66,350 endpoints); +9.7 typical
     - as run 17
     - ECO's route: 0 after pass 7 (1 h 11 min, pin access 7 min), no
       DRT-1231; sign-off FAIL on fast hold and the port buffer of
       scan_out[0]
     - 148,290 cells
   * - 21 release run
     - 5cf1c23
     - make signoff from a clean checkout: to GDS, sign-off run, own
       checks
     - +0.7 at global route; -33.9 on the pass-0 route, +5.2 after the
       ECO (extracted); sign-off +5.2
     - 0
     - +4.6 fast after the ECO (extracted); sign-off +4.6 fast, +14.5 typical
     - 0
     - route stage pass 0 only (54,052); ECO's route 0 after pass 7; sign-off
       FAIL on core_clk port skew (1.8 ps), slew open
     - 150,546 cells
   * - 22 ECO with port register clocks and slew buffers
     - 6c98f7d
     - ECO stage, swap, GDS, sign-off run on run 21's route-stage database
       (ECO route at 8 threads)
     - +11.0 repaired on estimates, +2.8 after the ECO (extracted)
     - 0
     - +2.4 fast after the ECO (extracted)
     - 0
     - ECO's route 0 after pass 5 in 2 h 3 min, peak 47.7 GB; port register
       distance 35.2 ps, slew 17 pins on one net (extracted)
     - 5,520 nets changed, 2,708 cells added
   * - 23 release run
     - f9ec805
     - make signoff from a clean checkout: to GDS, sign-off run, own
       checks
     - -0.1 at global route; -18.5 on the pass-0 route, +6.0 after the
       ECO and swap (extracted); sign-off +6.0
     - 0
     - +0.6 fast after the ECO (extracted); sign-off +0.6 fast, +9.5
       typical
     - 0 (1,630,451 um)
     - route stage pass 0 only (53,227); ECO's route 0 after pass 5 in
       1 h 6 min; sign-off FAIL on one register clock pin's slew (71.2 ps)
       and a stale pending row, slew open on one net (336.5 ps); port skew
       passes (37.2 ps); make signoff 4 h 47 min
     - 150,950 cells
   * - 24 release run of the mended RTL
     - 2dd3e4d
     - make signoff from a clean checkout, restarted at global route
       after GRT-0228: to GDS, sign-off run, own checks
     - +0.2 at global route; -17.5 on the pass-0 route, -19.0 after the
       ECO's route, +7.2 after the swap (extracted); sign-off +7.2
     - 0
     - -8.9 fast after the ECO (extracted); sign-off -8.9 fast at one
       endpoint in both modes, +0.3 typical
     - 0 (1,634,867 um)
     - route stage pass 0 only (54,354); ECO's route 0 after pass 7 in
       1 h 9 min; sign-off FAIL on clock slew (69.5 ps at 11
       register clock pins), hold -8.9 ps fast at one endpoint and the
       burst goal open; pin slew passes; make signoff 4 h 51 min of stages
       and sign-off
     - 151,611 cells
   * - 25 hold repair on run 24's layout
     - d54e2d9
     - hold repair stage on run 24's swapped layout, with a whole route
       from the global routes (``make signoff`` in run 24's build folder):
       GDS, sign-off run, own checks
     - +4.4 after the stage's route (extracted); sign-off +4.4
     - 0
     - 4 hold cells; +3.8 fast after the route (extracted); sign-off +3.8
       fast, +8.9 typical, +11.9 slow in both modes
     - run 24's global routes, 8 nets new
     - route on the kept wires stopped twice on DRT-1231; whole route 0
       after pass 5 in 1 h 5 min, peak 47.8 GB; sign-off FAIL on routing
       (one M4 spacing fault to VDD), clock slew and the burst goal open;
       slack 39 of 39
     - 151,615 cells
   * - 26 hold repair with the kept wires held
     - a6044f2
     - hold repair stage on run 24's swapped layout, routing only the
       eight changed nets with every other wire held (``make signoff`` in
       run 24's build folder): GDS, sign-off run, own checks
     - sign-off +7.2
     - 0
     - 4 hold cells; sign-off +4.2 fast (SRAM input, estimate), +10.0
       typical, +13.1 slow in both modes
     - run 24's, 8 nets routed in a scratch design
     - scratch route 0; one corner spacing fault against a held via found
       by the router's checker on the database, mended in a second
       attempt; sign-off OPEN: routing passes, clock slew 69.588 ps (0.12
       ps over run 24 from one new wire beside a leaf clock net) and the
       burst goal open; slack 39 of 39
     - 151,615 cells

Stage times
-----------

Run 26's count of ``make signoff`` stage by stage, with the hold repair
stage, is in ``runs/26_hold_route.rst``.

Wall time of each stage in run 24, the release run of the mended RTL:
``make signoff`` from a clean checkout, at 6 threads (``NUM_CORES``), with
detailed routing, the ECO and the swap at 12 (``ROUTE_CORES``) and sign-off
at 14 (``SIGNOFF_CORES``). Run 23's times are in brackets. Run 24's global
route stage is its second start, after the first stopped on GRT-0228.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 1 min 9 s (1 min 10 s)
   * - floorplan, grid, scan flops
     - 1 min 45 s (1 min 56 s)
   * - global placement and pins
     - 5 min 12 s (5 min 33 s)
   * - scan stitching
     - 10 s (8 s)
   * - repair and detailed placement
     - 2 min 29 s (2 min 21 s)
   * - clock stage (tree, then setup repair)
     - 7 min 2 s (6 min 25 s)
   * - hold repair, shift session then functional session, three corners
     - 2 min 48 s and 13 min 49 s (2 min 40 s and 12 min 13 s)
   * - global route with two repair rounds and antennas
     - 19 min 39 s (17 min 31 s)
   * - detailed route, pass 0 only
     - 22 min 31 s, peak 47.8 GB (23 min 24 s, 47.7 GB)
   * - ECO repair
     - 17 min 43 s (14 min 56 s)
   * - ECO route, a whole route in a session of its own
     - 1 h 8 min 33 s, peak 47.8 GB (1 h 6 min 26 s, 47.7 GB)
   * - ECO extraction and report
     - 13 min 48 s (12 min 1 s, from file dates)
   * - threshold swap
     - 6 min 35 s (5 min 1 s, from file dates)
   * - fill, final views and GDS
     - 48 s (46 s)
   * - synthesis to GDS
     - 3 h 3 min 56 s of stages, 3 h 30 min 3 s with the stopped global
       route and the restart (2 h 52 min 31 s)
   * - full sign-off run
     - 1 h 47 min 28 s, 14 cores (1 h 54 min 33 s)
   * - whole ``make signoff`` to the sign-off verdict
     - 4 h 51 min 24 s of stages and sign-off, 5 h 17 min 31 s of wall
       time with the stop and restart (4 h 47 min 4 s)

The route passes of run 23 ran at about the speed of run 20's: pass 0
took 17 min 16 s in the route stage and 17 min 45 s in the ECO's route,
against 31 and 29 min in run 21. Both runs peaked at 47.7 to 47.8 GB, and
run 23 held 8 to 12 GB in swap during the ECO's route as well, so what
slowed run 21's passes is not shown; nothing but a one-minute database
query ran beside run 23's routes.

In run 21 both route sessions swapped (8 to 13 GB in swap at 46 to 47.8 GB), and
their first two passes ran 40 to 50% longer than the same passes in run
20, so the route stage's shorter run (pass 0 only) was mostly lost again.

In run 20 the ECO took 10 min for repair, 1 h 19 min for the whole route
(pin access 7 min, route 1 h 11 min, peak 47.8 GB), 8 min for extraction
and report, the swap 6 min, fill and GDS 1 min, and the sign-off run
2 h 5 min (14 cores, beside the own checks and two router tests).
