First full pass to GDS and sign-off
===================================

The flow was rebuilt from an empty build folder on a new machine with 12
threads for the stages, and taken through hold repair with delay cells,
global route, one detailed-route pass, fill and GDS to the first full
``signoff run`` in both modes. Flow commit ``e9252dd`` to detailed route,
with the fill stage of ``8b629ee`` (fillers of both thresholds).

Rebuild to the clock tree
-------------------------

Synthesis to the clock stage repeated runs 07 and 08 exactly: balancing
printed 640.6 and 728.2 ps, and the stage ended at -27.0 ps setup and
-217.6 ps hold. The stages were faster on this machine: synthesis to the
placed database in 15 minutes, the clock stage in 13.

Hold repair with delay cells
----------------------------

The hold stage now strengthens the drivers of the SRAM clock pins before it
repairs, and frees the LVT HB delay cells for the repair alone. The repair
picks the buffer of least area per unit of delay, which is HB4xp67 (about
30 ps at the fast corner against 11 ps for BUFx2).

.. list-table::
   :header-rows: 1

   * - Hold stage
     - Run 08 (BUFx2)
     - Run 09 (HB cells)
   * - Cells inserted
     - 37,894
     - 27,351 (27,307 HB4xp67)
   * - Instances after the stage
     - 180,115
     - 177,640
   * - Hold after the stage
     - -111.3 ps
     - -60.1 ps
   * - Setup after the stage
     - -28.5 ps
     - -30.7 ps
   * - Stage time
     - 7 min
     - 22 min

The count fell by less than the receive inputs alone would suggest:
31,308 endpoints missed hold with the 10 ps margin, and each of the 11,450
shift (SI) endpoints that miss by 10 to 30 ps takes at least one cell of
its own. Those misses come from the skew between chain neighbours, so the
shift paths want a better tree, not better hold cells.

Global route
------------

The global-route stage now uses the adjustments that run 08 tried only in
the detailed-route stage (M2 0.5, M3 0.4, M4 to M7 0.2), so that its timing
and antenna repair see the guides that detailed routing follows.

.. code-block:: text

    Layer  Resource  Demand   Usage   Overflow
    M2      751630   386514   51.42%  0
    M3     1251160   559694   44.73%  0
    M4     1268486   505553   39.85%  0
    M5     1353515   325885   24.08%  0
    M6     1101009   324497   29.47%  0
    M7     1116268    57314    5.13%  0
    Total  6842068  2159457   31.56%  0
    Total wirelength: 1538272 um, routed nets: 169247, 2 min 46 s
    before repair: worst slack max -105.6 ps, min -42.7 ps, tns -13983.9 ps
    after repair:  worst slack max  -65.6 ps, min -43.0 ps, tns  -2461.2 ps
    antenna check: 0 net and 0 pin violations

Setup repair stopped at -64.4 ps on the SRAM data and address inputs and a
gate enable in the event region (``u_events``). The hold cells on the SRAM
inputs carry up to 30 ps of overshoot each, which this repair cannot take
back.

Detailed route
--------------

A first attempt allowed twelve passes. Its first pass ended in 36 minutes
with 55,082 violations, most of them end-of-line keep-out and spacing on M2
and M3 where the cells' pins are:

.. code-block:: text

    Viol/Layer      M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl        0      0      0    980      0    818      0
    EOL           2702      0    468      0    594      0     54
    Metal Spacing 1180      0   3049      0   1827      0    573
    Recheck       7120      0   5069      0   1988      0    486
    Short         3262    116   1045     43   1602    100    532
    eolKeepOut   15927      0   1640      0   3099      0    261
    memory 47.8 GB peak, 36 min 24 s, 12 threads

The second pass was at 30,974 violations after 38 minutes at 70%, with the
machine's 47 GB full and 16 GB in swap. Twelve passes could not end in
time for a sign-off run, so that attempt was stopped and the stage was
capped with ``DRT_END_ITER`` 1, the index of the last pass. That run
repeated the first pass exactly and took the second pass to the end:

.. code-block:: text

    Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl        0      0      0      0    295      0    133      0
    EOL              0    572      0    110      0    148      0     19
    Metal Spacing   38    196      0   1349      0    251      0     57
    Recheck         12    740      0    490      0     52      0      0
    Short            0    318      3    221      3    202      2      7
    eolKeepOut       0   2997      0    435      0    681      0     75
    Number of violations = 9455
    second pass 53 min 59 s, stage 91 min, memory 47.7 GB peak, 12 threads

The second pass cut the count by 83%, and M2 end-of-line keep-out is still
the largest group. Its database was not written: the stage's script was
changed on disk while the router ran, and the tool, which reads the script
as it goes, then read a broken ``write_db`` line. No routed database came
out of that run.

With too little time left for two passes and a sign-off run, the stage was
run again with only its first pass (``make route DRT_END_ITER=0``), to give
a routed layout for the GDS, the layout picture and the own checks.

First-pass route, fill and GDS
------------------------------

``make route DRT_END_ITER=0`` repeated the first pass exactly (55,082
violations, 34 minutes, 47.7 GB peak) and wrote ``5_2_route.odb``. The fill
stage first stopped on the SLVT rows (DPL-0050, no filler for that
threshold) and now places the fillers of both thresholds: 594,470 of them.
The GDS was streamed in 23 seconds.

Clocks on the routed wires
--------------------------

``make check-clocks`` on ``6_final.odb``, with parasitics extracted from
the routed wires (the earlier figures used the placement estimate):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow insertion
     - Slow skew
     - Fast insertion
     - Fast skew
   * - core_clk
     - 442.2 ps
     - 124.2 ps
     - 223.3 ps
     - 60.3 ps
   * - rxa_clk, rxb_clk
     - 165.3, 165.1 ps
     - 10.8, 13.3 ps
     - 82.0, 81.9 ps
     - 1.2, 2.2 ps
   * - apb_clk
     - 128.4 ps
     - 1.1 ps
     - 67.2 ps
     - 3.1 ps

core_clk still misses both limits at the slow corner (350 and 80 ps), and
six regions miss the plan's skew budgets. The run-07 figures (734 ps, 165
ps) rested on the placement estimate of the clock wires and read about
300 ps long. The check also reports 87.6% of core_clk flops behind a clock
gate (22,036 of 25,153), below the 90% asked; 15.3% SLVT cells; and 66.2%
utilization of the core with the clock, hold and repair cells. It ended
with 14 failures.

Own checks on the final database
--------------------------------

``make -k own-checks`` on ``6_final.odb``:

.. code-block:: text

    check_clocks: 14 failures                       (figures above)
    scan_shift: 17 of 17 chains shift as traced     (30,116 scan flops, 163 s)
    scan_shift: the broken netlist failed as it must (16 of 17)
    reset_xcheck: 0 of 3 control outputs unknown    (final netlist and RTL)
    reset_xcheck: the broken netlist failed as it must (1 of 3)
    check_floorplan: passed; the broken copy failed as it must (11 failures)

Full sign-off run (not finished)
--------------------------------

``signoff run signoff/anatase_ltc.toml -j 12`` on the first-pass GDS,
with both modes configured, printed these verdicts before the session
ended it during its timing checks; timing, power, IR drop, macros, grid
and routing had not reported, and no verdict line
or ``report.json`` was written, so nothing was recorded in
``runs/signoff.csv``:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 34 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 66 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  bench        18 of 18 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 175 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  gatesim      24 of 24 items passed, 555 s
    FAIL  lvs          6 of 7 items passed, 658 s
            fail shorts: 2854 shorts
    PASS  mutants      2 of 2 items passed, 913 s
    FAIL  drc          3 of 20 items passed, 979 s
            M4.AUX.3 409, M4.S.1 360, M4.S.2 441, M5.S.2 52, M6.AUX.3 20,
            M6.S.2 14, V3.S.2 11, M5.AUX.3 10, M3.S.6 8, M6.S.1 8,
            M2.S.6 5, V3.S.1 5, and 5 more rules (sampled windows)
    PASS  rtl          7 of 7 items passed, 998 s
    PASS  crossings    10 of 10 items passed, 1817 s
    PASS  placement    4 of 4 items passed, 2234 s

Of the timing reports, those of func at the slow and fast corners and of
shift at the typical and fast corners were written before the stop, and
only their first lines were read: the shift-mode hold reports begin with
-70.4 ps (typical) and -52.3 ps (fast). The command had not judged them.

The LVS shorts and DRC markers are the detailed router's unrepaired
violations of a single pass. Gate-level simulation of the final netlist
passed every bench run from three random starts and from all ones, which
is the run that review finding R1 asks for.
