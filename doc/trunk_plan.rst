Anatase-LTC clock trunk plan
============================

``core_clk`` enters at the southwest corner of the core and must reach
every flop and SRAM clock pin within 350 ps at the slow corner, with at most
80 ps between any two. Most of the 25,000 core flops sit in the north band
(direction A lane groups), the east column (direction B lane groups) and the
rule region in the middle, up to about 480 um of wire from the entry.

You run the clock check with ``make check-clocks``. It measures insertion
delay and skew for every clock and every region at the slow and fast
corners, and checks that the built tree has the planned gates.

Regions and gates
-----------------

Each region has one regional gate, a PDK ICG wrapped by ``ltc_clock_gate``
whose enable comes from one register. The gates of the lane groups and of
the rule region are built as clone sets. A clone set consists of copies of
one gate that share its clock, enable register and test enable, each
placed at a separate cluster of sinks, and it counts as that one regional
gate. A bank gate is split the same way into a clone at its SRAM clock pin
and one at each group of its ten flops, because a single bank gate left its
SRAM pin last, behind up to 53 um of wire and with over 80 ps of slew.

.. list-table::
   :header-rows: 1

   * - Region
     - Regional gate (clone set)
     - Sinks
   * - lane group A0 (A lanes 0 to 3)
     - ``u_group_a0/u_clock_gate/u_cell`` and its ``_clone_N``
     - 2,995 flops
   * - lane group A1 (A lanes 4 to 7)
     - ``u_group_a1/u_clock_gate/u_cell`` and its clones
     - 2,999 flops
   * - lane group B0 (B lanes 0 to 3)
     - ``u_group_b0/u_clock_gate/u_cell`` and its clones
     - 2,995 flops
   * - lane group B1 (B lanes 4 to 7)
     - ``u_group_b1/u_clock_gate/u_cell`` and its clones
     - 2,999 flops
   * - rule and LTSSM region
     - ``u_rules/u_gate/u_cell`` and its clones
     - 10,420 flops
   * - history banks HA0 to HB3
     - ``u_bank_*/u_clock_gate/u_cell``, one each
     - ten flops and one SRAM clock pin each
   * - event region and registers
     - none (local gates from synthesis only)
     - 2,600 flops and the eight queue SRAM clock pins

The local gates that synthesis infers (456 of them) are placed below the
regional gates. Each is likewise split into clones of at most ten flops
placed at their flops, so that a local gate is always the last cell above
its flops.

The receive clocks serve only the FIFO write sides in their bands, and
``apb_clk`` serves only the APB interface beside its pins. They use ordinary
clock trees built from their pins.

Earlier tree
------------

The first tree (runs 09 to 11) ran a trunk of ``BUFx16f`` cells up the west
edge and east to a hub at (146, 120). Spurs ran from the hub to one regional
gate at the centroid of each region, and the stock tree builder was used
below each gate and each local gate. The table breaks down the arrival at
the latest sink of each region on the routed layout of run 11. Figures are
at the slow corner on extracted wires with the derates of the constraints.
The arrivals are taken before the balancing buffers that the first tree
added below the leaves.

.. list-table::
   :header-rows: 1

   * - Region (latest sink)
     - Pin to hub
     - Hub to gate
     - Gate
     - Levels below gate
     - Local gate
     - Levels below local gate
     - Arrival (ps)
   * - lane group B0 (lane 3 decoder ``set_time``)
     - 193
     - 29
     - 42
     - 3 levels, 164
     - 27
     - 4 levels, 166
     - 621
   * - lane group B1 (lane 0 decoder)
     - 193
     - 107 (2 spur buffers)
     - 28
     - 3 levels, 112
     - 24
     - 3 levels, 123
     - 588
   * - lane group A1 (lane 1 decoder)
     - 193
     - 32
     - 44
     - 3 levels, 156
     - 27
     - 3 levels, 133
     - 585
   * - lane group A0 (lane 2 decoder)
     - 193
     - 77 (1 spur buffer)
     - 33
     - 3 levels, 130
     - 26
     - 3 levels, 119
     - 580
   * - rule region (lane 10 ``taken_time``)
     - 193
     - 10
     - 35
     - 3 levels, 147
     - 25
     - 4 levels, 154
     - 564
   * - registers (``holding``)
     - 193
     - 186 (spur buffer, 3 levels)
     - none
     - none
     - 25
     - 2 levels, 76
     - 479
   * - event region (``g_holder`` data)
     - 193
     - 188 (spur buffer, 3 levels)
     - none
     - none
     - 25
     - 2 levels, 66
     - 472
   * - history banks (HB3 pointer)
     - 193
     - 134 (spur buffer, 2 levels)
     - 51
     - 3 levels, 83
     - none
     - none
     - 461

The pin to hub segment alone (four ``BUFx16f`` and a ``BUFx24`` hub with
seven spurs and a 114 ps slew) took 193 ps of the 350. Each region then
paid for two fanout trees of three or four levels each in series, one below
its gate and one below each local gate. This was because the local gates
stood near the middle of their region rather than at their flops. The banks,
nearest the entry, were reached by running north to the hub and back.
Balancing then delayed every early sink to the latest estimate (640 ps at
placement) with 8,372 ``BUFx2`` cells.

Design choices
--------------

* The local gates are the last level above their flops. A synthesized gate
  drives up to 158 flops spread over its region. It is split into clones of
  at most ten flops within 16 um, and each clone drives its flops with no
  tree below it. This removes three or four levels from every gated path.
  The clone enable is then timed against a clock that arrives one gate delay
  ahead of the flops, which also fixes the setup misses on local gate
  enables.
* Each regional gate is a clone set placed at clusters of at most eight
  sinks within 24 um. These sinks are local clones and flops. A single gate
  at the centroid of thousands of flops cannot drive them without three
  tree levels.
* Each sink has the same two levels above it, a regional gate and a local
  gate. Where a level is missing, a buffer of about the same delay stands in
  its place. This applies to flops driven straight by a regional gate, the
  bank flops, the ungated flops and SRAM pins of the event region, and the
  event region as a whole, which has no regional gate. The levels then match
  by construction instead of by padding at the leaves. When you change the
  tree, keep both levels above every sink.
* The trunk runs from the pin to the centre of the core. It starts with a
  ``BUFx8`` at the pin, followed by ``BUFx16f`` cells at most 90 um apart.
  An H-tree of three four-way levels distributes the clock from the centre
  to 64 leaf cells of 36.7 x 24.5 um. Each leaf is the same number of
  buffers and the same wire length from the centre, which makes the regions
  match by construction. A leaf buffer drives the first-level sinks of its
  cell, and a cell with more than twelve has one leaf buffer in each half.
  Spurs from the corner to each region were tried first (run 13). Their
  stage counts matched, but the tap tree at the centre of each region added
  three levels again.
* Clock cells are SLVT (``BUFx16f`` and ``BUFx24`` in the trunk and
  H-tree, ``ICGx5`` for regional clones, ``ICGx3`` for local clones,
  ``BUFx2``, ``BUFx6f`` and ``BUFx16f`` as stand-ins). They make up about
  5% of the cells, which keeps the SLVT share well under 35%.
* Trunk and H-tree nets are routed on M5 to M7. A double-width,
  double-spacing rule on them has not been adopted yet. The placement
  estimate cannot see such a rule, and its routing cost on this block is
  high.
* The lane groups are not pulled inward. With the H-tree, the latest sinks
  are set by the depth of the tree rather than by the distance to the north
  and east edges.

Latency budget
--------------

All figures are at the slow corner (SS, 0.63 V, 100 C), with the 5%
derate from the constraints.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ps)
   * - port driver and trunk to the centre (a ``BUFx8``, three ``BUFx16f``)
     - 110
   * - H-tree, three levels to the leaf buffer's output
     - 110
   * - regional gate clone (or its stand-in)
     - 40
   * - local gate clone (or its stand-in) to its flops
     - 40
   * - margin
     - 50
   * - insertion delay limit
     - 350

Skew comes from the spread of loads at the leaves and in the clone
clusters. The skew budget is 40 ps within a region and 80 ps across the
core. A regional enable register is clocked through the same structure as
the flops it gates. As a result, its gate sees the clock about two gate
delays (80 ps) ahead of the flops that launch the enable.

As built
--------

The routed layout of run 21, the release run, contains this structure: 4,805 local clones
from 456 synthesized gates, four trunk buffers and 111 H-tree buffers over
87 leaves, and the regional gates below as clone sets.

.. list-table::
   :header-rows: 1

   * - Region
     - Regional gate
     - Clones on its enable
   * - lane group A0
     - ``u_group_a0/u_clock_gate/u_cell``
     - 67
   * - lane group A1
     - ``u_group_a1/u_clock_gate/u_cell``
     - 93
   * - lane group B0
     - ``u_group_b0/u_clock_gate/u_cell``
     - 87
   * - lane group B1
     - ``u_group_b1/u_clock_gate/u_cell``
     - 69
   * - rule region
     - ``u_rules/u_gate/u_cell``
     - 284
   * - each history bank
     - ``u_bank_*/u_clock_gate/u_cell``
     - 2 (one at the SRAM clock pin, one at the flops)

When you run ``make check-clocks`` on the final database, it finds every
planned gate and each clone fed from the trunk or H-tree. For the rule
region, you will see:

::

    check: rules gate u_rules/u_gate/u_cell as 284 gates on one enable, 284 fed from the trunk or H-tree
    check: 25170 core_clk sinks below a local and a regional level, 0 without
    check: core_clk flops behind a clock gate 24615 of 25154 (97.9%)

The 61 core_clk flops outside the gates are the enable registers, which run
on the ungated clock. SLVT cells are 20.8% of the block.

The table gives insertion delay and skew on the routed wires of run 21.
The values come from the flow extraction at each corner with the derates
of the constraints, taken as the midpoint of early and late arrival at
every flop and SRAM clock pin.

.. list-table::
   :header-rows: 1

   * - Region
     - Mean, slow (ps)
     - Largest, slow (ps)
     - Skew, slow (ps)
     - Mean, fast (ps)
     - Largest, fast (ps)
     - Skew, fast (ps)
   * - lane group A0
     - 375.4
     - 395.3
     - 60.1
     - 263.8
     - 282.9
     - 44.5
   * - lane group A1
     - 376.5
     - 399.4
     - 65.0
     - 265.3
     - 284.2
     - 44.3
   * - lane group B0
     - 380.0
     - 433.2
     - 95.6
     - 268.9
     - 316.4
     - 76.0
   * - lane group B1
     - 380.7
     - 402.8
     - 65.7
     - 267.6
     - 286.9
     - 46.6
   * - rule region
     - 381.9
     - 449.7
     - 107.3
     - 268.7
     - 333.0
     - 88.3
   * - history banks
     - 373.4
     - 383.1
     - 28.2
     - 267.4
     - 275.6
     - 22.1
   * - event region
     - 377.5
     - 414.3
     - 69.7
     - 268.2
     - 303.6
     - 58.8
   * - whole core
     - 379.6
     - 449.7
     - 115.4
     - 267.6
     - 333.0
     - 94.7
   * - ``rxa_clk``
     - 174.2
     - 186.8
     - 27.0
     - 118.0
     - 127.7
     - 19.9
   * - ``rxb_clk``
     - 185.8
     - 211.0
     - 47.6
     - 128.3
     - 152.5
     - 38.7

Against the budget, the core clock misses the 350 ps insertion limit by
100 ps at the slow corner, the 80 ps skew limit by 35 ps and the 40 ps
region budget in every region except the banks (run 16: 434.5 and
101.8 ps). On placement estimates (run 13), the trunk took 166 ps instead
of 110 and the H-tree about 170 instead of 110. Each buffer stage takes 30 to 40 ps at the slow corner, and the first H-tree
level of 122 um needs two hops. The gate levels met their budgets (about
42 and 37 ps). The routed wires move the latest sinks later and widen the
spread in every region, most in the rule region (107.3 ps) and in lane
group B0 (95.6 ps). The receive clocks meet their limits.
