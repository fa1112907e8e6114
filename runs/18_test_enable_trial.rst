Clock gate test enables from the nearest scan flop, to global route
===================================================================

Run 18 rebuilt the clock stage, hold repair and global route of commit
``f3071f1`` with one change to ``flow/clock_tree.tcl``: after the clones
are made, each clock gate takes its test enable (``SE``) from the scan
enable net of its nearest scan flop. It started from the placed database
of run 16 (the same placement that ``f3071f1`` builds) in a build folder
of its own, at 6 threads for the clock stage and 4 for the rest, beside
the release run. It stopped at global route; no detailed route, ECO or
sign-off has run on it.

Cause
-----

In run 16 every electrical miss but a few was a clock gate ``SE`` pin.
``report_check_types -max_slew`` on run 16's ECO database with the flow's
extraction listed 109 pins over 320 ps at the fast corner, 94 of them on
gate clones. The worst net, ``net15621``, carried 123 ``SE`` pins of the
clones of eight register-block gates on one ``BUFx24``: 95 to 104 fF, 227
um of routed wire, 539 ps of slew at its far pins. A clone joined the test
enable net of its gate where the gate stood, and the clones of a gate
spread over its whole region, so that one scan enable net reached them
all. Repair then judged these nets on estimated wire and left them.

Fix
---

Every scan enable net is a buffered copy of ``scan_en``, so any of them
serves any gate. The clock stage files the scan flops in 10 um buckets and
moves each gate's ``SE`` pin to the net of the nearest scan flop; a
buffer left without a load would be removed. In run 18, 5,171 gates moved,
the farthest 11.7 um from its flop, and no buffer was left without a load.

Results
-------

Both columns are from the same placed database, on the flow's estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 18
   * - scan enable nets with gate ``SE`` pins
     - 245 of 682
     - 567 of 579
   * - largest half-perimeter of a scan enable net
     - 184.6 um (49 gate pins)
     - 78.8 um (7 gate pins)
   * - most gate ``SE`` pins on one net
     - 123
     - 42
   * - slew misses found by the clock stage's repair
     - 188 (603 buffers in 174 nets)
     - 146 (525 buffers in 132 nets)
   * - setup, func, slow, after the clock stage
     - -1.9 ps
     - -0.4 ps
   * - hold cells, shift and functional sessions
     - 59 and 12,495
     - 59 and 12,515
   * - slew misses found by global route's repair
     - 201
     - 140
   * - global route overflow, wire
     - 0 (34.42%), 1,666,292 um
     - 0 (33.69%), 1,632,709 um
   * - setup and hold after global route
     - -0.4 ps (TNS -0.5 ps), -15.8 ps
     - 0.0 ps (TNS 0.0 ps), -2.6 ps

What it does not show
---------------------

Run 16's misses came after detailed routing, where repair's estimates no
longer held. Run 18 shows that no scan enable net spans a region any
longer; whether the routed nets meet 320 ps is known only after a whole
run. The run 16 column of the first three rows is read from run 16's
global-route database with the same script.
