Clock tree trial with the stock tree builder
============================================

To see where the full pass must start, the placed database of run 04 was
given a tree by the stock builder on every clock net (``make cts``: M5 wire
estimate, LVT buffers, sink clustering), with the constraints read again
after the tree, and then setup repair. The run was stopped during hold
repair; it is a measurement, not a stage result.

.. code-block:: text

    core_clk period_min = 1080.03 fmax = 925.90
    worst slack max -191.1
    worst slack min -230.0
    repair_timing -setup: -196.6 ps at u_rules/u_gate/u_cell/ENA, not repaired
    RSZ-0046 Found 26952 endpoints with hold violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04 (ideal clocks)
     - Run 05 (stock tree)
   * - core_clk setup WNS, func, slow (ps)
     - +0.1
     - -191.1
   * - hold WNS (ps)
     - not timed
     - -230.0, 26,952 endpoints

Two causes stand out. The rule region's gate enable is formed from the lane
groups' activity terms (registers and FIFO compares) and reaches the gate,
which sees the clock early, through an OR across the die; the plan wants
every regional enable to come straight from one register, so the RTL must
register it. The hold misses cover far more than the 304 receive inputs
that the specification expects to need hold buffers, which points at
unbalanced gated branches: the builder treats each gate's output as its
own tree, so the trunk and balancing of ``doc/trunk_plan.rst`` are needed
rather than the stock builder.

A registered enable for the rule region and the lane groups was tried in
the RTL after this run. The bench then dropped two detail events in the skp
run: the shifted window alignment put both directions' engine 0 candidates
on queue write port 0 in the same cycles, and each port serves fixed
engines, so one port overflowed while the others idled. The change was
taken back for now; it needs a drain that spreads holders over the four
ports first.

A second attempt registered both enables and sent direction B's holder of
each engine to the port two along from direction A's. All twelve bench runs
passed (the skp run's burst latency fell to 16 cycles), but the mutant check
dropped to 25 of 30 in the all draw, below its bar of 26: the summary turn
order (``last_direction`` inverted) lost the stall pattern its check needs,
and a reset synchronizer whose gate override never ends (held open gates
change no output) was no longer caught. Both changes were taken back so
that the landed RTL keeps passing; the next pass needs those two checks
made independent of the window alignment first.

Not done: hold repair, per-region insertion and skew (the clock check
script was not run on this database), routing.
