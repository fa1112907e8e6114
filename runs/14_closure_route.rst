Hold in one session per mode, and the rebuilt tree routed
=========================================================

Run 13's second pass ended at global route with hold at -158.8 ps after
repair. The worst paths ran from the receive data pins straight into the
FIFO word flops, through the input buffer and nothing else:

::

    rxb_data[88] (in)                         61.7
    input14198/Y (BUFx4_ASAP7_75t_L)           97.0
    u_group_b0/g_lane[2].u_fifo/fifo_word[2][24]$_DFFE_PP_/D   100.6
    clock network delay (propagated)          244.8
    slack (VIOLATED)                         -158.8

Every one of the 4,096 receive data inputs failed the same way, so the
functional hold pass had not seen them at all. The hold stage read the
shift constraints, excluded the ports for the shift pass with
``set_false_path -hold``, and then read the functional SDC in the same
session. A later ``read_sdc`` adds to what is loaded, and the exclusions
stayed in force for the functional pass. The shift mode's reset constants
stayed too.

Fix
---

The hold stage now runs one session for each mode: the shift pass writes
``4_2_hold_shift.odb`` and the functional pass reads it. Global route
repairs functional hold after its setup repair, because the routed wires
moved hold by up to 40 ps from the placement estimate, and repairs setup a
second time after legalization, which had cost 33 ps in run 13.

The clock stage ran again with the committed tree (bank gate clones
included), from run 13's placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 13, second pass
     - Run 14
   * - hold cells, shift pass
     - 57
     - 59
   * - hold cells, functional pass
     - 11,773 (receive inputs hidden)
     - 12,505
   * - hold endpoints before repair, functional
     - 11,648
     - 16,262
   * - global route, setup before repair
     - -215.8 ps
     - -131.7 ps
   * - global route, setup after repair
     - -33.1 ps (TNS -388.7 ps)
     - -2.0 ps (one endpoint)
   * - global route, hold after repair
     - -158.8 ps
     - -30.2 ps (28 endpoints, both corners)
   * - overflow
     - 0
     - 0 (34.3% of the resources, 1,660,787 um)

The 28 hold endpoints left at global route are scan links inside lane
groups B0 and B1 and the register file, a few SRAM write data pins in
banks B1 and B3, and one receive input. The worst is a scan link inside
lane group B1 at the fast corner, where the launching flop's clock arrives
90 ps ahead of the capturing flop's. They are left to the post-route ECO,
which repairs hold on extracted wires.

Detailed route
--------------

Run 11 spent 2 h 57 min in the detailed router at 12 threads and peaked at
46.3 GB. Its memory grew by about 10 GB for every tenth of the first pass
and stayed at about 40 GB through the last passes, which each reworked
only a few windows. A route of the clock nets alone on the same die (every
other cell and net removed, 4 threads) grew at the same pace, 11.7 GB at a
tenth of its first pass, so the growth follows the area swept rather than
the nets. The same clock-only route with jemalloc in place of the C
library's allocator reached 17.6 GB at a tenth, so the allocator is not
the cause, and the flow keeps the default.

Run 14 routed in 56 min 52 s at 12 threads, to no violation after the
fifth pass, against 2 h 57 min and eight passes in run 11:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after
     - Time
     - Memory
   * - pin access and track assignment
     -
     - 5 min 21 s
     - 4.2 GB
   * - 0
     - 54,475
     - 17 min 0 s
     - 46.6 GB (peak 47.7 GB)
   * - 1
     - 9,286
     - 20 min 4 s
     - 46.1 GB
   * - 2
     - 7,228
     - 12 min 58 s
     - 42.5 GB
   * - 3
     - 196
     - 6 min 16 s
     - 42.2 GB
   * - 4
     - 0
     - 30 s
     - 41.9 GB

The first pass met as many violations as in run 11 (55,082) but took less
than half the time, and the later passes converged three passes sooner.
The block has 148,472 cells against 177,640, without the 8,372 balancing
buffers of the first tree and with 12,564 hold cells in place of 27,351.
Memory did not fall: the peak was 47.7 GB and 12 GB went to swap during
the second pass, so the 38 GB limit on the router is still missed.

Scan enable slew
----------------

The ECO stage's first report on the extracted wires counted 3,499 pins over
the 320 ps slew limit, every one an ``SE`` pin of a clock gate clone:

::

    Pin                                    Limit    Slew   Slack
    u_rules/u_gate/u_cell_clone_230/SE    320.00 3939.44 -3619.44 (VIOLATED)

The net behind it carries 421 loads (the rule region's clone set) on one
``BUFx24``. The clone gates are made in the clock stage, after placement's
repair, and every later ``repair_design`` passed over the net because
``scan_en`` is held at a constant in both modes. Lifting the case analysis
on ``scan_en`` and ``scan_mode`` around ``repair_design`` mended all of them
on the placement estimate (1,808 misses there, 52 buffers on 29 nets, none
left). The ECO stage now does so; the clock and global-route stages still
do not, and rely on it.

Post-route ECO
--------------

The ECO stage read the routed database and extracted it. Figures are on
the flow's own extraction, functional mode; SRAM figures rest on the
typical-only SRAM models and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (before)
     - After ECO
   * - setup, slow
     - -19.6 ps
     - -6.9 ps
   * - hold, slow
     - +1.2 ps
     - +21.4 ps
   * - hold, fast
     - -32.0 ps
     - +1.1 ps
   * - SRAM input hold, fast
     - -10.0 ps
     - +5.4 ps
   * - shift mode, setup and hold, worst corner
     - +423.3 ps, +5.7 ps
     - +422.9 ps, +5.4 ps
   * - pins over the slew limit
     - 3,499
     - 866
   * - detailed-route violations
     - 0
     - 2,078

Repair added 294 cells and resized 34. The incremental route reworks the
whole block: each attempt took 10 to 15 minutes to its first pass at about
46 GB. The first two attempts stopped with DRT-1231 on the ``SE`` pin of a
flop on a rebuffered scan enable net (a different pin each time). The
third routed, but 2,078 violations (1,157 shorts, 691 end-of-line
keep-outs) stayed through passes 5 to 29, spread over the die, and the
nets most often named are the new scan enable nets of about 100 pins each.
Buffering those nets on a routed block is too large a change for the
incremental route. The fix belongs where the clone gates are made: the
clock stage and global route now lift the case analysis around their own
``repair_design`` too, and the ECO stage stops when its route leaves a
violation (on this run's report it counts 2,078).

Sign-off
--------

``signoff run`` judged the final layout (ECO, fill, GDS) at 14 cores.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 10
     - Run 14
   * - setup, func, slow
     - -65.2 ps, 105 endpoints
     - -6.9 ps, 11 of 66,636 endpoints (34.9 ps in all)
   * - hold, func and shift
     - -40.9 ps FF, 326 endpoints
     - -0.2 ps SS, -2.5 ps TT, -8.1 ps FF, one or two endpoints
   * - setup and removal, shift
     - -624.5 and -104.1 ps
     - pass
   * - slew
     - up to 433.9 ps on 79 to 123 pins
     - up to 514.5 ps on 740 to 861 clock gate ``SE`` pins
   * - input ports buffered
     - 11 ports without a buffer
     - pass
   * - DRC, LVS
     - fail
     - pass
   * - equivalence, gate-level bench, mutants, coverage
     - pass
     - pass

The worst setup path runs inside the rule region
(``u_rules/g_lane[11].u_lane/taken_age[5]`` to
``u_rules/g_direction[1].u_former/detail_time[20]``). The hold misses are
``scan_in[6]`` into ``u_rules/g_lane[7].u_lane/tail_time[7]``'s scan input.
The crossings check failed on the project's own entry for the reset pins
in shift mode, which sign-off does not search, so it matched nothing; the
entry is removed.

Next pass to global route
-------------------------

With the case analysis lifted at the clock stage and global route (commit
``8f10542``), the clock, hold and global-route stages ran again from the
same placement. The clock stage's repair now buffered 174 nets with 603
cells (the scan enable nets among them), hold repair inserted 59 and 12,495
cells, and global route ended with setup at -0.4 ps (TNS -0.5 ps), hold at
-15.8 ps on the global-route estimate, and no overflow (34.4%,
1,666,292 um). This database was not routed in detail before the run
ended.

What was not checked
--------------------

The clocks check passed (clock slew included, against 136 pins over
60 ps in run 10), and so did grid, macros, power, constrained, exceptions
and sdc. The run was ended about two hours after the GDS, before the
routing, IR drop, goals and record checks gave a verdict, so the run has no SIGNOFF line and ``runs/signoff.csv`` was not
re-recorded. The own checks (``make check-clocks`` and the rest) did not
run on this layout. The layout carries the ECO route's 2,078 router
violations, which the DRC deck did not flag; the routing check, which
would judge the LEF rules, gave no verdict.
