Anatase-LTC design review
=========================

The plan was reviewed before design work by working concrete cases through
it: ordinary operation, limits and errors, mode changes, and the budgets. A
second review of the plan added cases S1 to S6. Every finding below held for
the plan as first written. The table gives the failing case, its severity,
the fix taken into the specification or the reason for none, and the test
or run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - During reset no direction is armed and no record waits, so every
       regional enable is 0. Registers behind the gates see no clock edge
       and never take their synchronous reset. After arming, a FIFO read
       pointer comes up at a random value and stale entries decode as sets.
       A zero-start simulation hides this.
     - serious
     - Every gate enable, regional or local, is forced on while its
       domain's reset is asserted and for four cycles after release
       (``gate_force`` of the reset synchronizer).
     - gate-level bench from random and all-ones starts (sign-off
       ``gatesim``, passed on the synthesized, clock-stage and first-pass
       routed netlists in runs 09 and 10);
       ``reset_core`` followed by arming
   * - R2
     - The rule table sat in the rule region, whose clock runs only while a
       direction is armed. Descriptor writes after reset completed on APB
       and were lost.
     - serious
     - The rule table is in the register block behind local gates opened
       by APB writes, and drives the rule region.
     - ``workload``: every slot written while disarmed, read back, armed,
       violating sets sent
   * - R3
     - A SKP can be two or three words long, so a TS1 and a short SKP can
       end in one window. With only the newest set latched, the TS1 lost
       its checks in some window alignments.
     - serious
     - Two-entry set queue per rule lane, oldest first. The second set's
       latency is 14 cycles, 15 behind the other direction's summary. A set
       that finds the queue full is counted and flagged.
     - ``skp``: 8- and 12-symbol SKPs after a malformed TS1 on every lane,
       and a stream of short sets that overfills the queue
   * - R4
     - Lanes of one direction leave their FIFOs a cycle or more apart, so
       at a window start some lanes hold the new link number and others
       still PAD. The cross-lane check reported a disagreement on a correct
       link at every such transition.
     - serious
     - Cross-lane checks compare each lane's current run, only once every
       lane has sent at least ``K`` identical sets (``CROSS_K``, default
       4).
     - ``cross_lane``: PAD to value and TS1 to TS2 with skew of 0 to 8
       words, and a persistent disagreement on one lane
   * - R5
     - The four queue macros stood side by side with all pins on the left
       edge, so three faced a neighbour's obstruction and could not be
       routed.
     - serious
     - The queue macros form one face-to-face pair stacked two high with a
       12 um channel.
     - first trial placement; floorplan check script (orientation and pin
       channels); global route without overflow in runs 08 and 09;
       sign-off ``macros`` (11 of 11) and ``placement`` passed in run 10;
       detailed route clean in run 11, where sign-off ``routing``, ``drc``
       and ``lvs`` pass
   * - R6
     - With ``evt_ready`` low, a summary formed while the stream register
       held an earlier one was lost without a count.
     - minor
     - One pending summary per direction merges later windows while the
       stream is stalled.
     - ``backpressure``: ``evt_ready`` low for 10 to 1,000 cycles during
       violations, every violating set found in a summary
   * - R7
     - Up to 24 detail events arise in one phase and the queue takes four a
       cycle, so events were lost with the queue nearly empty and no drop
       counted.
     - minor
     - One holder per engine and direction stages a phase's events, drained
       at four a cycle; every drop is counted and flagged.
     - ``backpressure``: sixteen lanes violating six slots in one phase,
       drop counter and flag against the model
   * - R8
     - A bank enable re-registered beside its gate opened the gate two
       cycles after the record flag. Records passing a register stage in a
       closed rule region could be stranded at disarm.
     - minor
     - The enable is the former's record flag register itself; records run
       to the bank with no register stage.
     - ``history``: disarm with records in flight, then readout; bank enable
       timing in the sign-off timing run
   * - R9
     - The event region, with the queue SRAM clock pins behind local gates,
       had no place in the trunk plan, and gated branches built one net at a
       time are not balanced.
     - minor
     - The event region has its own spur and budget; gated branches are
       balanced after the leaf trees are built.
     - own clock script: insertion and skew per region against the trunk
       plan (run 07: the regions are built and measured, and miss the plan's
       insertion and skew; run 09 on the routed wires: the event region
       442.2 ps and 73.6 ps of skew at the slow corner against its 40 ps
       budget); sign-off ``slack`` in run 10: the event region's local
       gate enables are the worst setup paths of the block (-65.2 ps)
   * - R10
     - The enable budget assumed the gate sees the clock 110 ps early, where
       the plan's own split gives 135 ps.
     - minor
     - 135 ps, about 720 ps for an enable after uncertainty and OCV.
     - setup at each regional gate at the slow corner (sign-off ``slack``,
       gating checks; run 10 on the routed layout: all 13 regional gates
       meet it, worst +66.5 ps at lane group B0, the rule region +76.0 ps)
   * - R11
     - ``cells = 100000`` lets the size check pass up to 150,000 cells, and
       the limits hold no insertion delay or skew.
     - not adopted
     - The ceiling is twice the estimate because synthesis settings alone
       move the count by half; the size is held at 50,000 by
       ``RULE_ENGINES``. The own clock script measures the 350 ps and 80 ps
       targets for every clock, SRAM clock pins included.
     - cell count at first synthesis in a run record; own clock script in
       every full run
   * - R12
     - Choosing ``RULE_ENGINES`` to reach 50,000 cells adds rule logic only
       to reach a size.
     - not adopted
     - Engines set the number of checks each set gets (four per engine), so
       every engine serves the function, and the range 8 to 16 is part of
       the requirements.
     - cell count and chosen value recorded at first synthesis
   * - S1
     - A lane-group gate closed after the FIFO flush without waiting for the
       decoders and formers. A record flag set on the group's last edge
       could never be cleared, so the bank, whose enable is that flag,
       wrote the same record every cycle and overwrote its whole history in
       256 cycles.
     - serious
     - A lane group's gate stays open while a set is in flight or any
       record flag is up, and the rule region's gate while any result is
       still in flight.
     - ``history``: disarm whose last flushed set ends a run, bank pointer
       checked to stop after the disarm
   * - S2
     - One LTSSM state qualified all lanes of a direction. With lane 0
       three sets ahead of lane 7 across Polling.Active to
       Polling.Configuration, either lane 7's last TS1 sets or lane 0's
       first TS2 sets were judged in the wrong state and reported on a
       healthy link.
     - serious
     - Each lane keeps its own qualifying state, which follows the LTSSM
       only on the lane's own first set of the new state, and is held
       through the four phases of a set.
     - ``cross_lane``: one lane lagging three sets across the transition,
       with state-dependent type rules
   * - S3
     - Merging into a stalled summary, and a summary replacing a stalled
       detail event, changed ``evt_data`` while ``evt_valid`` waited for
       ``evt_ready``.
     - serious
     - A stream register holds the presented event unchanged until
       accepted; merging, priority and drop flags apply only to events
       behind it.
     - ``backpressure``: ``evt_data`` compared in every stalled cycle
   * - S4
     - Reset synchronizer outputs, which clear asynchronously, drove
       synchronous resets and gate enable overrides, so assertion reached
       near and far registers on different edges and could tear an event
       or a history write, or glitch a closed gate.
     - serious
     - Two plain retiming flops follow each reset synchronizer, and every
       synchronous reset and gate override comes from the second, so
       assertion is timed too.
     - reset lines of ``make flow-report`` (the retimed reset is a timed
       path in every domain) and ``signoff --early`` (``constrained``);
       ``reset_core`` in mid-traffic
   * - S5
     - The history former wrote only ended runs. A link partner that hangs
       on one TS1 never ends its run, so the sets that show where training
       stopped were missing from the history after disarm.
     - serious
     - Disarm closes every open run: after the flush each former writes its
       final record, flagged as open at disarm, before the gate may close.
     - ``history``: a lane repeating one TS1, then disarm and readout
   * - S6
     - A 128-bit record read as four APB words could mix two records when
       the bank overwrote the entry between the reads.
     - serious
     - A read of word 0 copies the whole record into a holding register,
       and words 1 to 3 come from it.
     - ``history``: readout colliding with record writes while armed
