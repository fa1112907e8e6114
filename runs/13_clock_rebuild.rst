Core clock rebuilt to the revised trunk plan
============================================

The first tree (runs 09 to 11) missed the 350 ps insertion and 80 ps skew
limits by far. Run 11's layout, timed the way sign-off times it (slow
corner, SPEF read back, 5% derate), shows the latest sink of each region
between 461 and 621 ps before the balancing buffers, and 193 ps of that in
the trunk to the hub alone (breakdown in the trunk plan). Every region paid
two fanout trees in series, one below its gate and one below each local
gate, and balancing then padded every early sink up to the latest with
8,372 ``BUFx2`` cells.

The RTL changed twice before this run (reset notice to the APB side, rule
lane drop rule), so synthesis and placement were redone. Placement with the
new input buffers (649 ``BUFx4``) met setup at +16.9 ps.

Attempts
--------

Each attempt was judged on the tree alone, at placement with the clock
wires estimated on M5 at the slow corner. Arrivals are late arrivals with
the 5% derate, so the midpoint that the clock check reports is about 5%
lower. The first three attempts and the last ran on the placement of the
earlier RTL, whose clock sinks are the same.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Structure
     - Latest flop (ps)
     - Earliest flop (ps)
     - What limited it
   * - first tree (run 11)
     - hub trunk, one gate per region, stock trees below gates and local gates
     - 640
     - 421
     - two fanout trees in series; padding
   * - A
     - spur from the corner to the centre of each region, regional clone sets
       of 48, local clones of 20
     - 567
     - 233
     - the tap tree at each region's centre and a tree below each clone
   * - B
     - stock tree from the pin over all first-level sinks, clones of 16 and 12
     - 497
     - 301
     - the pin drove the tree's root over 110 um of wire; no level matching
   * - C
     - SLVT trunk to the centre, stock tree from there, stand-in buffers for
       missing levels
     - 415 (445 at an SRAM pin)
     - 323
     - a stock tree level with 12 loads and a 135 to 186 ps slew
   * - D
     - SLVT trunk and a four-way H-tree of ``BUFx16f`` every 90 um, split
       leaves, clones of 8 and 10 (adopted)
     - 419
     - 338
     - eight buffers and two gate levels on every path, at 30 to 40 ps each

In attempt D the latest path (rule region) is: port driver 9 ps, a ``BUFx8``
and three ``BUFx16f`` to the centre at 166 ps, three H-tree levels to the
leaf output at 336 ps, the regional clone (``ICGx5``, eight loads) at
381 ps, the local level at 419 ps. Longer hops (125 um) saved a buffer but
lost the same in wire delay and raised the slews to 140 ps. Stock-tree
options (buffer distance 60 um) made attempt C worse (484 ps).

After the tree and setup repair the functional mode met setup at the slow
corner (+0.1 ps, TNS 0). The enable of the rule region's clone set drives
275 clones and started at -1,203 ps; repair buffered it.

Result
------

The insertion limit is still missed, by about 50 ps on the midpoint
measure. The structure is set by distance and depth: the farthest flops
are about 480 um of wire from the pin, and each buffer stage at the slow
corner covers at most about 90 um in 30 to 40 ps. What remains to try is
fewer stages (larger leaf cells driven on M7 with a wider rule), and
pulling the lane groups' core-clock logic inward from the north and east
edges.

Hold and global route
---------------------

Hold repair ran at the slow, typical and fast corners, first in the
functional mode and then in the shift mode, and inserted 13,097 cells
(27,351 in run 09). Of the 7,425 endpoints that missed hold after the tree,
4,096 were receive data inputs, which are timed at the pins against a
receive tree of about 200 ps, and most of the rest scan links inside one
region. The shift pass needed one cell, but it put that cell (an
``HB4xp67``) on ``evt_ready``, which the shift mode's 10 ns period allowed
and which broke functional setup by 78 ps:

::

    u_events/queue_count[7]$_SDFF_PP0_/D   required 1149.1  arrival 1226.8  slack -77.7
      evt_ready (in)                       785.5
      hold28770/Y (HB4xp67_ASAP7_75t_L)     862.5

Global route had no overflow (34.4% of the resources, 1,663,721 um of
wire). On global-route estimates, after repair on 10% of the failing
endpoints, setup was -49.6 ps (82 endpoints: inside the rule region, and
the core reset's gate override reaching the clone enables of lane groups
B0 and B1 across the die) and hold -38.0 ps (714 endpoints, mostly
``rxb_data`` into lane group B0 and SRAM write data).

The shift pass now runs first and leaves the ports to the functional
pass, and setup repair after the tree and at global route works on every
failing endpoint instead of a tenth. The second pass repeated the clock, hold and
global-route stages with those changes (flow of 3b449a5 without the bank
gate clones). The clock stage ended at -0.5 ps again, hold repair inserted
11,830 cells (57 in the shift pass), and at global route setup read
-33.1 ps (TNS -388.7 ps) and hold -158.8 ps after repair. The hold figure
is worse than the first pass's, and detailed routing was not started. Run
14 traced it to the shift pass's port exclusions, which stayed in force for
the functional pass.

What was not checked
--------------------

The attempts were judged on placement estimates. Nothing of this run was
routed in detail, so the clock check and sign-off have not seen it.
