First synthesis and the choice of RULE_ENGINES
==============================================

The whole RTL was synthesized with OpenROAD-flow-scripts (slow corner,
hierarchy kept, LVT and SLVT, Yosys clock gating, ``-noabc``) at the two ends
of the planned range, to set ``RULE_ENGINES`` from the cell count as the
specification asks.

.. list-table::
   :header-rows: 1

   * - RTL
     - RULE_ENGINES
     - Cells (synth_stat)
     - Area (um2, SRAM included)
   * - first rule region
     - 12
     - 168,581
     - 33,695
   * - first rule region
     - 8
     - 137,655
     - 30,409
   * - pipelined rule region (run 03)
     - 12
     - 141,025
     - 31,882
   * - pipelined rule region (run 03)
     - 8
     - 124,290
     - 29,756

No value in the range reaches 50,000 cells. Each engine costs about 4,200
cells across the sixteen lanes, and the rest of the block is about 91,000
cells, of which about 29,000 are flip-flops: the receive FIFOs (4,480 bits),
the decoders' block and identity registers, the formers' run and record
registers, and the rule lanes' set queues. None of this is padding, and none
of it can be dropped without losing a function of the specification.

``RULE_ENGINES`` is therefore set to 8, the value nearest the planned size,
and the specification's planned size and outline are corrected to the count
at 8. The locked ceiling (``cells = 100000``, with 1.5 times that allowed in
the synthesized netlist) still holds.

Not checked here: the per-module split of the count is taken from the unit
syntheses, not from this netlist.
