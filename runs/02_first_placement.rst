First placement: rule lane paths
================================

The first run of the flow through placement and timing repair (first rule
region, ``RULE_ENGINES`` 12) gave a core of 309.96 x 206.82 um at 58.6%
placed utilization, 17 scan chains, and these results at the slow corner
with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - core_clk WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - func
     - -295.3
     - -81,093
     - 506
   * - shift
     - 0 or better
     - 0
     - 0

Every failing endpoint was in the rule region:

.. code-block:: text

     -295.3  u_lane/queue_count -> u_lane/count_q        depth 26 to 31
     -291.8  u_rules/phase      -> u_lane/count_q
     -269.8  u_lane/queue_count -> u_former/value_q
      -84.3  u_rules/phase      -> u_lane/violation_q
      -82.8  u_rules/phase      -> u_former/set_drop_count
      -67.8  u_registers/cross_k -> u_cross/pair_report

In phase 0 the engines read the set being taken through the phase decode,
the queue count decode and the LTSSM target logic, and the lane's violation
count and the lowest-lane value were computed in the same cycle as the
comparison. Repair stalled at about -295 ps, since the paths were too deep
for sizing to help.

Fix, in the RTL: a one-hot source select registered a cycle ahead, the head
set's qualifying state computed a cycle early, only the violation bit and
the masked field registered in the evaluation cycle, the window count and
value capture a cycle later, and the summary a cycle after that (summary at
w+6, which is the specification's latency budget). The drop counter and the
cross-lane threshold were registered as well. An ideal-wire estimate of the
region alone moved from -60 ps to +152 ps. Run 03 is the placement that
followed.

Not checked in this run: hold, the crossing check and full sign-off timing.
