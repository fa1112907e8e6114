Planned trunk, leaf trees and balancing
=======================================

The clock stage (``flow/clock_tree.tcl``) was rewritten to build the tree
of the trunk plan instead of running the stock builder on every clock net.
It finds the regional gates and the ``core_clk`` pin by query, centres each
lane group and rule region gate on the clock pins it drives, and lays a
buffered trunk (BUFx16f every 80 um, a BUFx24 hub) from the pin up the west
edge to the hub at (146, 120) um, with spurs to the five regional gates, one
spur to the eight bank gates and one to the event region. The stock builder
then builds leaf trees only below the gates and spurs (``-clk_nets``), and
``flow/clock_balance.tcl`` moves the early clock pins of each leaf net
behind a chain of delay buffers towards the latest arrival.

The RTL of this run registers every regional gate enable (the setup miss of
run 05 at the rule region's gate is gone) and drains detail events to any
queue port in round-robin order.

Trials on the placed database of run 04
---------------------------------------

Each trial was judged with a report of the latest ``core_clk`` sink at the
slow corner, with clock wires estimated on M5.

.. list-table::
   :header-rows: 1

   * - Trial
     - Latest core_clk sink (ps)
     - Finding
   * - stock builder (run 06)
     - 796
     - port wire 142 ps, 15 balancing buffers on the ungated tree
   * - trunk, ICGx1 regional gates
     - 663
     - regional gate 77 ps, three levels below it, three below each local gate
   * - trunk, ICGx5 gates, BUFx24 hub
     - 639
     - gate 56 to 65 ps; the levels below the gates are unchanged
   * - balancing with a moving target
     - 1,250 after three passes
     - each overshoot raised the target, so every pass delayed everything again
   * - balancing with a fixed target and strong last stages
     - 580 to 652 for 99.9% of sinks, 823 at most
     - a few chains overshoot; they are pulled back up their chain

The deepest path runs through 13 cells: the root, three trunk buffers, the
hub, the regional gate, three tree levels to a local gate from synthesis,
the local gate and three levels below it. At the slow corner a BUFx12 level
costs 25 to 45 ps and each ICG 45 to 65 ps, so the planned 100 ps for
everything below a regional gate, and with it the 350 ps cap, is out of
reach with two levels of gating across a 294 um core. The leaf trees are
the stock builder's, which kept three levels even with larger clusters.

Full stage on the new placement
-------------------------------

.. code-block:: text

    clock_balance: pass 1, core_clk latest 640.6 ps against a target of 640.6 ps, 2256 nets split, 8317 delay buffers in all
    clock_balance: pass 2, core_clk latest 728.2 ps against a target of 640.6 ps, 38 nets split, 8372 delay buffers in all
    clock_balance: 9 nets pulled back towards the target
    worst slack max -27.4   (after setup repair; local gate enables in u_events)
    worst slack min -217.6  (before hold repair, 31,387 endpoints)

.. list-table::
   :header-rows: 1

   * - core_clk region, slow corner
     - Insertion (ps)
     - Skew (ps)
     - Plan's skew (ps)
   * - lane group A0
     - 625.4
     - 47.5
     - 40
   * - lane group A1
     - 624.3
     - 50.5
     - 40
   * - lane group B0
     - 644.0
     - 65.6
     - 40
   * - lane group B1
     - 617.1
     - 38.6
     - 40
   * - rule and LTSSM region
     - 643.9
     - 65.0
     - 40
   * - history banks
     - 706.9
     - 117.2
     - 20
   * - event region
     - 734.2
     - 165.1
     - 40
   * - all of core_clk
     - 734.2
     - 165.1
     - 80 (cap 350 ps insertion)

The receive trees measure 264 and 288 ps with 20 and 50 ps of skew, and
``apb_clk`` 145 ps with 4 ps. The lane groups and the rule region land
within 30 ps of each other; the bank spur's tree and the event region are
late by up to 90 ps, where the second balancing pass overshot and the
pull-back reached only pins behind a delay chain. The clock check
(``make check-clocks``) fails on insertion and skew, as it must on these
figures.

Not done in this run: a balancing pass that also trims overshoots on nets
without a delay chain, and leaf trees with fewer levels below the local
gates.
