Anatase-LTC clock trunk plan
============================

``core_clk`` enters at the southwest corner of the core and must reach
every flop and SRAM clock pin within 350 ps at the slow corner, with at most
80 ps between any two. Most of the 30,000 flops sit in the north band
(direction A lane groups), the east column (direction B lane groups) and the
rule region in the middle, far from the entry. This plan fixes the route of
the trunk, the regions it serves, the regional gate of each region and the
latency budget of each, before the clock tree is built. The clock check
script (``make check-clocks``) measures insertion delay and skew for every
clock and for each region of this plan, at the slow and fast corners.

Regions and gates
-----------------

Each region has one regional clock gate (a kit ICG behind
``ltc_clock_gate``) except the event region, whose gates are the local ones
that synthesis infers. Positions are those of the placed database of run 04
(core 291.44 x 194.40 um).

.. list-table::
   :header-rows: 1

   * - Region
     - Gate instance
     - Gate at (um)
     - Sinks behind the gate
   * - lane group A0 (A lanes 0 to 3)
     - ``u_group_a0/u_clock_gate/u_cell``
     - 32, 134
     - flops and local gates of the group
   * - lane group A1 (A lanes 4 to 7)
     - ``u_group_a1/u_clock_gate/u_cell``
     - 89, 175
     - as A0
   * - lane group B0 (B lanes 0 to 3)
     - ``u_group_b0/u_clock_gate/u_cell``
     - 247, 158
     - as A0
   * - lane group B1 (B lanes 4 to 7)
     - ``u_group_b1/u_clock_gate/u_cell``
     - 277, 88
     - as A0
   * - rule and LTSSM region
     - ``u_rules/u_gate/u_cell``
     - 146, 88
     - about 10,000 flops through their local gates
   * - history banks HA0 to HB3
     - ``u_bank_*/u_clock_gate/u_cell``
     - along y = 85 to 89, x = 32 to 230
     - ten flops and one SRAM clock pin each
   * - event region
     - local gates in ``u_events`` and ``u_registers``
     - around 150, 60
     - queue SRAM clock pins (eight) and the register block

The receive clocks serve only the FIFO write sides in their own bands, and
``apb_clk`` only the APB interface beside its pins; they get ordinary trees
from their pins.

Trunk route
-----------

The trunk runs on M6 and M7 with a double-width, double-spacing rule, from
the ``core_clk`` pin at the southwest corner north along the west edge to
y = 120 um, then east to a hub at about (146, 120), the middle of the rule
region. Spurs leave the hub for the four lane group gates, the rule region
gate, the bank gates (one spur along the top of the SRAM row) and the event
region. Nearer regions (the banks and the rule region) get padding on their
spurs, so that every region's gate input lands in the same window.

Latency budget
--------------

All figures are at the slow corner (SS, 0.63 V, 100 C).

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ps)
   * - pin to regional gate clock input (trunk and spur)
     - 190
   * - through the gate
     - 35
   * - leaf tree below the gate
     - 100
   * - margin
     - 25
   * - insertion delay limit
     - 350

.. list-table::
   :header-rows: 1

   * - Region
     - Gate input (ps)
     - Sinks (ps)
     - Skew within the region (ps)
   * - lane groups A0, A1, B0, B1
     - 190
     - 325
     - 40
   * - rule and LTSSM region
     - 190
     - 325
     - 40
   * - history banks
     - 190
     - 325
     - 20
   * - event region
     - 190 (to its local gates)
     - 325
     - 40

Every region lands at 325 ps within +-40 ps, so the whole tree holds the
80 ps skew target. The gate sees the clock about 135 ps before the flops
that launch its enable, so a regional enable has about 720 ps at the slow
corner after uncertainty and 5% OCV.

As built
--------

The clock stage builds this trunk by query: BUFx16f buffers every 80 um
from the pin, a BUFx24 hub, and spurs to the lane group and rule region
gates (each centred on the pins it drives and sized up to ICGx5), one to
the bank gates and one to the event region. The stock tree builder adds
leaf trees only below the gates and spurs, and a balancing step delays the
early leaf pins towards the latest arrival. The budget of this plan is not
met. The leaf trees below a regional gate hold two tree levels, a local
gate from synthesis and up to three more levels, so that at the slow corner
the sinks land near 640 ps instead of 325 ps. Run 07 gives the
measured figures for each region.
