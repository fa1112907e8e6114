Global route, hold endpoints and the first detailed route
=========================================================

The flow of run 07 was rebuilt from a clean build folder on a new machine
(``make grt``, 12 threads for the stages, commit ``1fba3e6``) and then taken
into detailed route with new guides (this commit's ``flow/detail_route.tcl``).

Rebuild
-------

Synthesis to hold repair repeated run 07 to the picosecond: the balancing
passes printed the same 640.6 and 728.2 ps, setup after the tree -27.0 ps
before and -28.5 ps after hold repair, hold -217.6 ps before and -111.3 ps
after it. Stage times on 15 cores: synthesis 3 minutes, floorplan to placed
and repaired 21 minutes, clock stage 25, hold repair 7, global route stage
62 (of which 8 minutes of global routing; the rest is the setup repair
with incremental routing).

Global route stage (``5_1_grt``)
--------------------------------

.. code-block:: text

    Layer  Resource  Demand   Usage   Overflow     (adjustment 0.25 on M2 to M7)
    M2     1132872   535632   47.28%  0
    M3     1633336   663985   40.65%  0
    M4     1256466   447139   35.59%  0
    M5     1341438   270889   20.19%  0
    M6      967730   283115   29.26%  0
    M7      976868    36852    3.77%  0
    Total  7308710  2237612   30.62%  0
    Total wirelength: 1595651 um, routed nets: 179790
    after repair: worst slack max -53.3 ps, min -87.7 ps, tns max -1692.2 ps
    antenna check: 0 pin violations

Hold endpoints on the clock-stage database
------------------------------------------

Read from ``4_1_cts.odb`` before hold repair, with clock wires estimated on
M5 and signal wires on M3, worst of both corners, one path per endpoint
(a scratch script, not committed): 18,514 endpoints miss hold.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Count
     - Worst (ps)
     - Cause
   * - scan input (SI) of a scan flop, from a flop
     - 11,450
     - -77.3
     - shift paths between chain neighbours on leaf nets whose arrivals
       differ; most miss by 10 to 30 ps
   * - data input from an input port
     - 4,767
     - -217.6
     - each of the 512 receive data bits loads the eight entries of its
       lane's FIFO (4,096 endpoints); the receive inputs are timed at the
       pins and the receive trees are 264 to 288 ps deep
   * - data input from a flop
     - 971
     - -43.8
     - crossings between regions whose trees differ (banks and events late)
   * - SRAM inputs (history banks, queue macros)
     - 1,276
     - -132.4
     - the macros' 50 ps hold time against a clock pin that arrives late
   * - clock gate enables from ports
     - 42
     - -19.6
     - scan_en into the gates' test enables

The hold stage inserted 37,894 buffers for these. A delay chain shared by
the eight FIFO entries of each receive bit, and chains built from delay
cells, would serve the largest groups with far fewer cells; neither is
built yet.

Detailed route
--------------

A first attempt on the guides above (12 threads) ran its first pass for
36.9 minutes, ended it with 72,746 violations, and used 47.6 GB of memory
with about 20 GB more in swap; it was stopped during the second pass. The
global router had loaded M2 to 47% and left M7 at 4%, so the pin-dense
lower layers carried most of the wire.

This run's detailed-route stage first routes globally again with less
capacity on M2 (adjustment 0.5) and M3 (0.4) and 0.25 above, keeping the
global-route stage's timing repair:

.. code-block:: text

    Layer  Resource  Demand   Usage   Overflow
    M2      750276   399489   53.25%  0
    M3     1251160   586224   46.85%  0
    M4     1256466   534950   42.58%  0
    M5     1341438   370944   27.65%  0
    M6      967730   325003   33.58%  0
    M7      976868    82250    8.42%  0
    Total  6543938  2298860   35.13%  0

Demand on M2 fell by 25% and on M3 by 12%, and M4 to M7 took it up. The
detailed router's progress on these guides is recorded below as far as it
got in this run.

.. code-block:: text

    first pass (12 threads, beside a CI run for its first 40 minutes)
    Completing 30% with 13756 violations.   elapsed 00:11:53, memory 39995 MB
    Completing 60% with 25618 violations.   elapsed 00:36:53, memory 45128 MB
    Completing 80% with 34901 violations.   elapsed 01:04:08, memory 47220 MB

At 80% of the first pass the count projects to about 44,000 at its end,
against 72,746 on the old guides, but the pass is slower than before:
memory reached the machine's 47 GB and the router began to swap. The run
was ended there, before the first pass finished, so no routed database
exists. The next attempt wants the same guides with fewer instances (hold
buffers) and the machine to itself.
