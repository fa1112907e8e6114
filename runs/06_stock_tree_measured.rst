Stock clock tree measured against the targets
=============================================

Run 05 was repeated with the clock stage split, so that the tree and setup
repair save ``4_1_cts.odb`` and hold repair becomes its own stage, and the
clock check script (``make check-clocks``) was run on the result. The tree
is the stock builder's on every clock net, not the planned trunk.

.. code-block:: text

    check: slow   core_clk               pins  25132 insertion  796.0 ps skew  137.4 ps
    check: slow   core_clk/rules         pins  10419 insertion  777.0 ps skew  118.5 ps
    check: slow   core_clk/events        pins   2614 insertion  795.9 ps skew  122.2 ps
    check: slow   rxa_clk                pins   2439 insertion  293.0 ps skew   37.7 ps
    check: slow   rxb_clk                pins   2439 insertion  311.0 ps skew   58.8 ps
    check: fast   core_clk               pins  25132 insertion  470.7 ps skew   97.9 ps
    check: core_clk flops behind a clock gate 24610 of 25116 (98.0%)
    check: SLVT cells 23617 of 129608 (18.2%)
    check_clocks: 4 failures

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Stock tree
   * - core_clk insertion, slow
     - 350 ps
     - 796.0 ps (fails)
   * - core_clk skew, slow
     - 80 ps
     - 137.4 ps (fails)
   * - receive clock insertion, slow
     - 350 ps
     - 293.0 and 311.0 ps
   * - receive clock skew, slow
     - 80 ps
     - 37.7 and 58.8 ps
   * - core_clk flops behind a gate
     - at least 90%
     - 98.0%
   * - SLVT share
     - at most 35%
     - 18.2%
   * - setup WNS after repair, slow, func
     - 0
     - -143.7 ps
   * - hold WNS, before hold repair
     - 0
     - -229.2 ps

The core tree is more than twice the insertion cap. The stock builder
starts every gated net as a tree of its own behind buffers from the corner,
and most sinks sit behind two gates (a regional one and a local one from
synthesis). The plan's trunk on M6 and M7 to a hub, with spurs to the
regional gates and leaf trees only below them, is what the full pass must
build; the receive trees already meet their targets.

The check script failed here on a real miss, which also shows that it can
fail. Not run: hold repair, routing.
