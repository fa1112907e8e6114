Placement after the reset fixes
===============================

The RTL with the receive-reset and APB fixes (commit ``251a424``) was taken
from synthesis through timing repair in one sequence on eight threads, then
timed per mode, checked by ``signoff --early`` and by the floorplan check.
Synthesis to placed database took 11 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (RULE_ENGINES 8)
     - 124,335 (29,754 um2 with SRAMs)
   * - Core
     - 291.44 x 194.40 um
   * - Utilization after placement and repair
     - 57.1%
   * - Scan chains
     - 12 of about 2,093 flops on core_clk, 2 of 1,218 on each receive
       clock, 1 of 91 on apb_clk
   * - func, slow corner, WNS by clock (ps)
     - core_clk +0.1, rxa_clk +199.1, rxb_clk +221.7, apb_clk +4952.4
   * - func TNS (ps)
     - 0
   * - shift, slow corner, WNS (ps)
     - +2.6 (a reset pin into a receive synchronizer, 800 ps bound)
   * - shift TNS (ps)
     - 0

.. code-block:: text

    path core_clk  0.1 ps  depth 16  u_rules/g_lane[9].u_lane/taken_q
                                     -> u_rules/g_direction[1].u_former/detail_time[0]
    path core_clk  9.3 ps  depth 18  u_group_b1/g_lane[3].u_decoder/set_fields[2]
                                     -> u_rules/g_lane[15].u_lane/violation_q[1]
    reset u_core_reset  199.1 ps  worst setup slack to u_group_a0/u_rx_control_sync/sync_stage1[1]

``signoff --early`` on the placed database passed lock, placement (taps),
sdc, constrained and exceptions (SIGNOFF PARTIAL, 123,440 timed endpoints,
22 exceptions). The floorplan check passed, and failed with 11 findings on
a copy with one SRAM turned to R180 and one direction A pin moved south.

The worst core paths are now the window timestamp capture of the detail
events and the phase-0 engine evaluation, both at 16 to 18 cells. With
ideal clocks these figures leave no margin for the clock tree; the trunk
plan has to keep the rule region's insertion delay even.

Not checked in this run: hold (no tree), parasitics from a route, and the
fast corner. In shift mode OpenSTA passes no clock through a gate whose
test enable is held at 1, so this report leaves the gated registers
untimed in shift; the sign-off timing times them.
