Anatase-LTC integration notes
=============================

``anatase_ltc`` records and checks PCIe Gen5 x8 link training. It is one
flat ASAP7 block, and you place it twice, one copy for each x8 half of an
x16 capture. You receive the hand-off views listed under Views, which
``make views`` builds from the final database into ``build/flow/views``.
The ports and registers are described in the *Anatase-LTC interface*
document. The design is not signed off, and the open items are listed under
What is not signed off.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Reset
   * - ``core_clk``
     - 0.888889 ns
     - south edge, southwest corner
     - ``core_rst_n``
   * - ``rxa_clk``
     - 1.0 ns
     - north edge, middle of direction A's pins
     - ``rxa_rst_n``
   * - ``rxb_clk``
     - 1.0 ns
     - east edge, middle of direction B's pins
     - ``rxb_rst_n``
   * - ``apb_clk``
     - 10 ns
     - south edge
     - ``apb_presetn``

The four clocks are asynchronous to each other, and the block synchronizes
all crossings internally. You can assert each reset at any time and release
it asynchronously. The block holds the reset internally until the fourth
rising edge of its clock after release. Keep ``scan_en`` and ``scan_mode``
at 0 in functional operation.

During scan shift (``scan_en`` and ``scan_mode`` at 1, all clocks at
10 ns), the tester must hold all four reset pins high. With ``scan_mode`` at
1, a reset pin reaches the logic directly. The shift constraints were built
with the reset pins constant, so a reset that moves during shift is not
timed.

Port budgets
------------

The block was built to the port budgets below, which are given in ps in
``constraints/func.sdc``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - ``rxa_*``, ``rxb_*`` data, block start, sync header, valid
     - valid 400 ps after the receive clock edge at the block pins, held
       60 ps
   * - ``evt_valid``, ``evt_data``
     - 450 ps output delay from the mean core clock arrival
   * - ``evt_ready``
     - 400 ps input delay
   * - APB inputs and outputs
     - 4.5 ns each way
   * - inputs (clocks included)
     - driven by ``BUFx4_ASAP7_75t_L``
   * - outputs
     - 5 fF load

Bring-up
--------

After reset, both directions are disarmed. While they are disarmed, write
the rule table (slots 0 to 31 at ``RULE_ENGINES`` 8), the equalization
limits, ``CROSS_K`` and ``TIMEOUT``. Then set the arm bits in ``CONTROL``.

To read the history, clear the arm bit of the direction and wait until its
lane group bits in ``STATUS`` read 0. Then read each bank from the oldest
entry given by its ``HIST_POINTER`` register, word 0 first.

Floorplan and power
-------------------

The block is a 293.652 x 196.02 um core in a 297.972 x 200.34 um die,
sized for 53% utilization of the synthesized instances (63.3% of the core
once the clock tree, repair and hold cells are placed). Signals use M2 to
M7.

The abstract has 773 pins. All signal pins are on the edges, as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - north
     - M5
     - 290: direction A's receive ports, ``rxa_clk`` and ``rxa_rst_n``
   * - east
     - M4
     - 290: direction B's receive ports, ``rxb_clk`` and ``rxb_rst_n``
   * - south
     - M5
     - 191: ``core_clk``, ``core_rst_n``, APB, event stream and test
       ports
   * - over the core
     - M7
     - ``VDD`` and ``VSS``, 28 vertical straps each

The abstract blocks M1 to M7 over the whole block except a 0.72 um strip
on the west edge, which has no pins. Your chip routing can cross the block
on M8 and M9 only. The supply pins are the M7 straps, and your M8 straps
must cross them.

The static drop limit of 3% per rail applies to the block alone, and your
chip budget must leave that share to the block. Fed over its M7 straps,
the block drops 1.42% on ``VDD`` and 1.40% on ``VSS`` (sign-off run 21, at
0.7 V). These figures are estimates because they rest on the power of the
SRAM models.

Views
-----

.. list-table::
   :header-rows: 1

   * - File in ``build/flow/views``
     - Contents
   * - ``anatase_ltc.lef``
     - abstract: pins on their layers and edges, obstructions on M1 to M7
   * - ``anatase_ltc_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of each corner, each written with only that corner
       loaded, from the functional constraints without the port driving
       cell and output load
   * - ``anatase_ltc_slow.spef`` and the others
     - the flow's own extraction at each corner
   * - ``anatase_ltc.v``
     - final netlist without fillers and taps
   * - ``anatase_ltc_func.sdc``, ``anatase_ltc_shift.sdc``
     - constraints of each mode, written from the extracted layout

The timing models carry no derate and no clock uncertainty. Apply your
on-chip variation to the block instance. Each output has one late
clock-to-output arc, which is optimistic for hold at the top level. Time
hold across the boundary flat, or leave the block's own hold margin. The
model figures rest on the typical-only SRAM models and are estimates.
``make check-views`` compares each model with flat timing of the block at
the same corner and checks every pin against its planned edge and layer.

What is not signed off
----------------------

Sign-off run 21, the clean-checkout ``make signoff`` of release 1.0
(commit ``5cf1c23``), checked the final layout in both modes at the slow,
typical and fast corners. Setup and hold are met at every corner in both
modes, and DRC, routing, LVS and parasitics pass. The items below keep the
block from being signed off. Treat them as known limits when you
integrate the block.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (run 21)
     - Cause
   * - pin slew
     - up to 368.9 ps against 320 on 20 pins at the slow corner and 16 at
       the fast corner
     - flop outputs in the lane groups and the rule region whose routed
       load the ECO's repair saw only as an estimate
   * - core_clk insertion delay
     - 449.7 ps largest, 379.6 ps mean against 350 at the slow corner
     - eight buffer stages and two gate levels on every path
   * - core_clk skew
     - 115.4 ps against 80 at the slow corner
     - spread of leaf loads and routed wire in the rule region and lane
       group B0

The clock misses are already counted in the slack of the block, because
sign-off times the propagated clock. The slew misses are at most 49 ps
over the limit, and their paths meet setup and hold at every corner.
Timing by mode and corner is given in the *Anatase-LTC timing by mode and
corner* document.
