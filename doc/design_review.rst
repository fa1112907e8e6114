Anatase-LTC design review
=========================

The table below lists the failing cases found in the design. Each row
gives the case, its severity, the fix taken into the specification or the
reason for none, and the test or run that covers it. You will find the
bench runs in the last column under their ``+test`` argument. Every
finding held for the design as first written.

Before design work, a first review worked concrete cases through the
block: ordinary operation, limits and errors, mode changes, and the
budgets. A second review added cases S1 to S6. Cases C1 to C10 come from
reading the first routed layouts and their sign-off runs (runs 09 to 12),
C11 from the clean-checkout run 16, C12 from run 20, C13 from run 24, and cases V1 onwards
from a review of the revised clock plan.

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
       and do not take their synchronous reset. After arming, a FIFO read
       pointer comes up at a random value and stale entries decode as sets.
       A zero-start simulation hides this.
     - serious
     - All gate enables, regional and local, are forced on while the reset
       of their domain is asserted and for four cycles after release
       (``gate_force`` of the reset synchronizer).
     - gate-level bench from random and all-ones starts (sign-off
       ``gatesim``, passed on the synthesized, clock-stage and first-pass
       routed netlists in runs 09 and 10), and ``reset_core`` followed by
       arming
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
     - Each rule lane has a two-entry set queue, served oldest first. The
       second set has a latency of 14 cycles, 15 behind the summary of the
       other direction. A set that finds the queue full is counted and
       flagged.
     - ``skp``: 8- and 12-symbol SKPs after a malformed TS1 on every lane,
       and a stream of short sets that overfills the queue
   * - R4
     - Lanes of one direction leave their FIFOs a cycle or more apart, so
       at a window start some lanes hold the new link number and others
       still PAD. The cross-lane check reported a disagreement on a correct
       link at every such transition.
     - serious
     - Cross-lane checks compare the current run of each lane, and only
       once all lanes have sent at least ``K`` identical sets (``CROSS_K``,
       default 4).
     - ``cross_lane``: PAD to value and TS1 to TS2 with skew of 0 to 8
       words, and a persistent disagreement on one lane
   * - R5
     - The four queue macros stood side by side with all pins on the left
       edge. Three of them faced the obstruction of a neighbour and could
       not be routed.
     - serious
     - The queue macros form one face-to-face pair stacked two high with a
       12 um channel.
     - first trial placement and floorplan check script (orientation and
       pin channels). Global route had no overflow in runs 08 and 09,
       sign-off ``macros`` (11 of 11) and ``placement`` passed in run 10,
       and detailed route was clean in run 11, where sign-off ``routing``,
       ``drc`` and ``lvs`` pass.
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
     - One holder per engine and direction stages the events of a phase and
       is drained at four a cycle. Each drop is counted and flagged.
     - ``backpressure``: sixteen lanes violating six slots in one phase,
       drop counter and flag against the model
   * - R8
     - A bank enable re-registered beside its gate opened the gate two
       cycles after the record flag. Records passing a register stage in a
       closed rule region could be stranded at disarm.
     - minor
     - The enable is the record flag register of the former itself, and
       records run to the bank with no register stage.
     - ``history`` (disarm with records in flight, then readout) and bank
       enable timing in the sign-off timing run
   * - R9
     - The event region, with the queue SRAM clock pins behind local gates,
       had no place in the trunk plan, and gated branches built one net at a
       time are not balanced.
     - minor
     - The event region has a dedicated spur and budget, and gated branches
       are balanced after the leaf trees are built.
     - own clock script, insertion and skew per region against the trunk
       plan. In run 07 the regions are built and measured and miss the
       planned insertion and skew. In run 09 on the routed wires the event
       region reaches 442.2 ps, with 73.6 ps of skew at the slow corner
       against its 40 ps budget. In run 10, sign-off ``slack`` finds the
       local gate enables of the event region to be the worst setup paths
       of the block (-65.2 ps).
   * - R10
     - The enable budget assumed the gate sees the clock 110 ps early, where
       the planned split gives 135 ps.
     - minor
     - The budget uses 135 ps, which leaves about 720 ps for an enable after
       uncertainty and OCV.
     - setup at each regional gate at the slow corner (sign-off ``slack``,
       gating checks). In run 10 on the routed layout all 13 regional gates
       meet it, worst +66.5 ps at lane group B0 and +76.0 ps in the rule
       region.
   * - R11
     - ``cells = 100000`` lets the size check pass up to 150,000 cells, and
       the limits hold no insertion delay or skew.
     - not adopted
     - The ceiling is twice the estimate because synthesis settings alone
       move the count by half. The size is held at 50,000 by
       ``RULE_ENGINES``. The own clock script measures the 350 ps and 80 ps
       targets for every clock, SRAM clock pins included.
     - cell count at first synthesis in a run record, and own clock script
       in every full run
   * - R12
     - Choosing ``RULE_ENGINES`` to reach 50,000 cells adds rule logic only
       to reach a size.
     - not adopted
     - Engines set the number of checks each set gets (four per engine).
       Each engine therefore serves the function, and the range 8 to 16 is
       part of the requirements.
     - cell count and chosen value recorded at first synthesis
   * - S1
     - A lane-group gate closed after the FIFO flush without waiting for the
       decoders and formers. A record flag set on the group's last edge
       could not be cleared. The bank, whose enable is that flag, then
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
       Polling.Configuration, either the last TS1 sets of lane 7 or the
       first TS2 sets of lane 0 were judged in the wrong state and reported
       on a healthy link.
     - serious
     - Each lane keeps a separate qualifying state. It follows the LTSSM
       only on the first set of the new state on that lane, and is held
       through the four phases of a set.
     - ``cross_lane``: one lane lagging three sets across the transition,
       with state-dependent type rules
   * - S3
     - Merging into a stalled summary, and a summary replacing a stalled
       detail event, changed ``evt_data`` while ``evt_valid`` waited for
       ``evt_ready``.
     - serious
     - A stream register holds the presented event unchanged until
       accepted. Merging, priority and drop flags apply only to events
       behind it.
     - ``backpressure``: ``evt_data`` compared in every stalled cycle
   * - S4
     - Reset synchronizer outputs, which clear asynchronously, drove
       synchronous resets and gate enable overrides, so assertion reached
       near and far registers on different edges and could tear an event
       or a history write, or glitch a closed gate.
     - serious
     - Two plain retiming flops follow each reset synchronizer. All
       synchronous resets and gate overrides come from the second flop, so
       that assertion is timed too.
     - reset lines of ``make flow-report`` (the retimed reset is a timed
       path in every domain) and ``signoff --early`` (``constrained``), and
       ``reset_core`` in mid-traffic
   * - S5
     - The history former wrote only ended runs. A link partner that hangs
       on one TS1 does not end its run, so the sets that show where training
       stopped were missing from the history after disarm.
     - serious
     - Disarm closes all open runs. After the flush, each former writes its
       final record, flagged as open at disarm, before the gate may close.
     - ``history``: a lane repeating one TS1, then disarm and readout
   * - S6
     - A 128-bit record read as four APB words could mix two records when
       the bank overwrote the entry between the reads.
     - serious
     - A read of word 0 copies the whole record into a holding register,
       and words 1 to 3 come from it.
     - ``history``: readout colliding with record writes while armed
   * - C1
     - The own clock check read 442.2 ps as the largest core_clk insertion
       where sign-off read a mean arrival of 546.4 ps. Its extraction did
       not reach the timer, it loaded two corners in one session, and it read
       the constraints before the parasitics.
     - serious
     - The check loads one corner per session, writes the extraction to SPEF
       and reads it back, and reads the SDC after it. It uses the sign-off
       measure (midway between early and late arrival) at each flop and
       SRAM clock pin.
     - ``make check-clocks`` on the layout of run 11 gives a mean of
       544.3 ps against 544.32 ps in sign-off, and fails on a copy with six
       buffers ahead of a regional gate
   * - C2
     - Before balancing, the sinks of the first tree arrived between 420
       and 641 ps. Each region hung on one gate at its centroid, with three
       tree levels below it and up to four more below each local gate, and
       balancing padded every early sink with ``BUFx2`` chains.
     - serious
     - Local gates are split into clones as the last level above their
       flops, and regional gates are built as clone sets on their single
       enable. A buffer takes the place of each missing level, and an SLVT
       trunk runs to the centre with a four-way H-tree (trunk plan).
     - run 13: latest sink 419 ps (late arrival, placement estimate)
       against 640, with no balancing buffers. The 350 ps limit is still
       missed.
   * - C3
     - 27,351 hold cells, most of them on shift paths between regions of
       different latency, and SRAM inputs that miss hold at the fast corner.
     - serious
     - Hold is repaired in one stage at the slow, typical and fast corners, in
       the functional mode and then the shift mode. Chains are stitched
       within one clock region. Each mode repairs in a session of its own,
       because constraints read in one session add up.
     - run 15: 11,972 hold cells in the final netlist, sign-off hold met at
       every corner in both modes (+1.1 ps at the fast corner). The
       floorplan check fails a chain that crosses regions.
   * - C4
     - Local gate enables in the event and rule regions missed setup by
       65 ps, because the gate saw the clock three or four tree levels ahead
       of the flops that launch the enable.
     - serious
     - The local gate clones are the last level above their flops, so the
       gate sees the clock one gate delay ahead of them.
     - run 13: setup met after the tree and its repair (+0.1 ps, TNS 0)
   * - C5
     - In shift mode the reset pins, taken straight to the logic, missed
       setup into the receive domains' synchronizers by 624.5 ps and removal
       by 104.1 ps against a 200 ps budget set for the placement estimate.
     - serious
     - The test procedure holds every reset pin high during shift, so the
       shift constraints set them constant. The D pins of scan flops stay
       timed.
     - runs 14 and 15: sign-off passes shift setup and removal
   * - C6
     - 11 input ports reached logic with no buffer, and 79 to 123 pins
       exceeded the 320 ps slew limit after routing.
     - moderate
     - ``buffer_ports`` runs on every input at placement. Slew and
       capacitance are repaired with a 20% margin at placement, after the
       tree and at global route, and on extracted wires in the ECO stage.
       The clock stage gives each clock gate the test enable of its nearest
       scan flop, since a clone kept its gate's scan enable net and so one
       net reached the clones of a whole region.
     - run 15: sign-off passes the port buffers. Slew still fails on 107 to
       157 clock gate ``SE`` pins (606.4 ps worst); run 16 on 83 to 99
       (539.4 ps). Run 18, to global route only: no scan enable net spans
       more than 78.8 um (184.6 um before) or carries more than 42 gate
       pins (123 before). Run 21, the release run: no ``SE`` pin over the
       limit; 20 pins over at the slow corner (368.9 ps worst), flop outputs
       and the pins they drive, which ``repair_design`` had judged on
       placement estimates. Run 22, the ECO on run 21's route: every net at
       85% of the limit on the extracted wires gets a buffer beside its
       driver; sign-off passes slew at the slow and typical corners, and
       17 pins of one net that ``repair_design`` had buffered stay over at
       the fast corner (330.2 ps). Run 23, the release run: 16 to 20 pins
       of one event-region net that a ``BUFx6f`` drives from 20 um away
       (336.5 ps), which the ECO's slew step had left; ``75cd0d2`` splits
       such a net, not yet routed. Open in signoff/pending.
   * - C7
     - Detailed routing took 2 h 57 min and 46 GB of the 47 GB on the machine,
       so a whole sign-off build took about 6 hours.
     - moderate
     - Open for memory. Without the balancing cells and with half the hold
       cells, the route takes about an hour, but its memory still peaks at
       47.7 GB, and the ECO's route takes 78 minutes more. Fewer malloc
       arenas made pin access over three times slower, and the jemalloc
       allocator left the memory at 10% of pass 0 within 1 GB of the
       default (run 20).
     - runs 14 and 15 (route 62 and 67 min, ECO 82 and 79 min); run 20;
       run 21, the release run: the route stage ends after pass 0 (42 min)
       and the ECO's whole route took 1 h 39 min, both at 47.8 GB with 8 to
       13 GB in swap; synthesis to GDS 3 h 43 min, sign-off 1 h 56 min.
       Run 22: the ECO's whole route at 8 threads peaked at 47.7 GB and
       took 2 h 3 min, so the router's memory does not follow its threads.
       Run 23, the release run: route stage 23 min, ECO route 1 h 6 min,
       both at 47.7 GB; ``make signoff`` 4 h 47 min, under the 5-hour aim.
       The memory aim stays open.
   * - C8
     - No post-route repair existed, so every late violation needed a new
       route.
     - moderate
     - An ECO stage (``make eco``) works on the routed database. It repairs
       on extracted wires and routes the changed nets globally; a session
       of its own then routes every net again in detail from those global
       routes, since routing on the kept wires stopped on ``DRT-1231``
       (runs 17 and 19); a third session extracts and reports. Its hold
       margin is 12 ps, since the new route took 9.2 ps from the 5 ps
       margin in run 20.
     - run 15: setup -17.7 to -13.5 ps, fast hold -22.4 to +1.1 ps and
       pins over the slew limit 215 to 161, with 0 violations after its
       route. Run 17's route on the kept wires stopped twice on
       ``DRT-1231`` and then left 1,923 violations. Run 20, the whole
       route on run 17's database: 0 violations after pass 7 in 78 min,
       setup -21.8 to -5.5 ps (+7.0 after the swap stage), fast hold -32.9
       to -4.2 ps (2 of 66,350 endpoints fail in sign-off). The 12 ps
       margin adds 2,899 cells on run 17's database (263 at 5 ps). Run 21,
       the release run, from the route stage's pass 0: 2,645 cells added,
       setup -33.9 to +5.2 ps, fast hold -11.4 to +4.6 ps, and sign-off
       ``slack`` passes 39 of 39 items. Run 22 adds port register clock
       moves toward the mean arrival (largest distance 44.8 to 35.2 ps,
       flow's extraction) and slew buffers on extracted wires (36 to 17
       pins over after the route). Run 23, the release run: 2,944 cells
       added, setup -18.5 to +6.0 ps after the swap, fast hold -37.0 to
       +0.6 ps, sign-off ``slack`` 39 of 39 and port skew 37.2 ps against
       44.4. The ECO now also gives a register clock pin over 60 ps of slew
       a clock buffer near it (a synchronizer flop 95 um from its leaf
       buffer read 71.2 ps at sign-off), not yet routed.
   * - C9
     - Five functional cases had no test: a short core reset across an APB
       transfer, a former's two record registers full, a cut-short block
       ending a run, a run of exactly 65,535 sets, re-arming during a flush.
       A burst of short sets was outside the 16-cycle bound.
     - serious
     - Each case has a directed test. The short reset hung a transfer, and
       the core now holds a reset notice until the APB request falls.
       Bursts reached 18 cycles, and a set that would wait more than six
       cycles for its window is now dropped and counted. A dropped set gets
       no check and no event, so the bound is missed for it: 117 of the
       1,152 sets of the burst test (pending).
     - ``reset_short``, ``record_pair``, ``record_skew``, ``cut_short``,
       ``run_exact``, ``rearm_flush``, ``burst`` (16 cycles for every set
       presented, 117 sets dropped)
   * - C10
     - Mutants of the clock gates' wake terms survive.
     - minor
     - The sign-off testbench may not look inside the design, and gate
       activity is not visible at the ports, so no bench check can catch
       them. They stay listed as survivors.
     - ``signoff --only mutants``: 27 of 30 caught, 19 of 20 control
   * - C11
     - The threshold swap stage chose its swaps with the global router's
       incremental mode open, and the router deleted the detailed wires of
       every net of a swapped cell. The final layout of run 16 had 11 open
       nets.
     - serious
     - The swaps are applied to the ECO database in a session without the
       router, and the stage stops if any signal net loses its wires.
     - run 16 (sign-off ``lvs`` and ``parasitics`` fail); the fixed stage
       on run 16's ECO database keeps every wire, and ``signoff --only
       lvs`` passes on its GDS; run 20, a whole run with the fixed stage:
       ``lvs`` passes 7 of 7 items and ``parasitics`` 3 of 3
   * - C12
     - The scan stitching joined each chain's last flop to its ``scan_out``
       port on the flop's own net. Where the tail stood next to its port,
       repair added no buffer, and the port shared a net with the logic
       that the flop drives.
     - moderate
     - The stitching puts a buffer of its own before every ``scan_out``
       port.
     - run 20: sign-off ``port_buffers`` fails on ``scan_out[0]``; the
       stage rerun on run 17's placement gives all 17 ports their own
       buffer, each alone on the port's net; run 21, the release run:
       sign-off ``port_buffers`` passes
   * - C13
     - No stage after the ECO's whole route repaired hold, so a path that
       the route took below zero stayed there. The ECO's port register
       step had moved ``u_events/queue_count[7]`` to a later leaf, its
       repair left the path at +12.0 ps on estimates, and the route took
       20.9 ps.
     - serious
     - A hold repair stage (``make hold-eco``) after the threshold swap
       repairs hold at the slow, typical and fast corners on the extracted
       wires, with a 4 ps margin and setup kept, and routes only the nets
       that it changed, with every other wire held as a fixed special wire
       in a scratch design, then checks them with the router's checker on
       the database. ``make hold-report`` gives the hold slack at every
       register that the port register step moved.
     - run 24: sign-off hold -8.9 ps at the fast corner in both modes;
       run 26: four hold cells and eight nets routed; sign-off ``slack``
       39 of 39 (hold +4.2 ps fast, setup +7.2 ps) and ``routing`` passes;
       one new wire beside a leaf clock net adds 0.12 ps of clock slew
       (open, keep-out at ``HEAD`` not signed off)
   * - V1
     - The revised clock plan budgeted 110 ps each for the trunk and the
       H-tree, but each buffer stage takes 30 to 40 ps at the slow corner,
       and the first H-tree level of 122 um needs two hops. The built tree
       lands near 420 ps.
     - serious
     - The trunk plan gives the measured stage delays beside the budget,
       and the 350 ps cap stays open with its cause. Fewer stages (longer
       hops on M7 under a wide rule) and pulling the far lane group logic
       inward are the next levers.
     - ``make check-clocks`` on a routed database (open)
   * - V2
     - Skew is not matched by construction. Leaf buffers drive 1 to 23
       sinks, and the stand-ins are faster than the gates they replace.
     - serious
     - Open. Leaf loads and stand-in sizes are the next changes to the
       clock stage.
     - ``make check-clocks``, region and core skew at both corners
   * - V3
     - The single gate of a bank stays where placement left it, 30 to 80 um
       from its flops and up to 53 um from its SRAM clock pin. The SRAM
       clock pins therefore arrive last, with 83 to 117 ps of slew at the
       typical corner.
     - serious
     - The stand-in for the SRAM pin sits at the pin rather than at the
       centre of the macro, and each bank gate is split into a clone at its
       SRAM pin and one at each group of its flops.
     - clock stage on the placement of run 13, where the banks spread 39 ps
       (111 ps before) with the latest at 398 ps. In run 15, routed, the
       banks spread 49.7 ps with the latest at 406.5 ps, and the sign-off
       clock slew check passes.
   * - V4
     - The check counted a clone set as one gate only while every clone
       sat on one enable net, but repair splits that net into buffered
       branches (71 clones on 9 nets in lane group A0).
     - serious
     - The check traces each clone's enable through buffers to its source
       cell and requires one source for the set.
     - ``make check-clocks`` on the clock-stage database
   * - V5
     - The worst regional enable starts at the core reset's retiming flop
       and passes the gate override logic and two long buffers. Its gate
       sees the clock only about 27 ps ahead of the launching register.
     - moderate
     - The override is part of the specified enable (an OR with one
       register). The enable slack is measured at each stage. Routed figures
       are open.
     - run 15: the worst setup path after the ECO starts at the retiming
       flop of the core reset (-13.5 ps, into a lane group B1 former). The
       regional enables are in the timing tables.
   * - V6
     - The clock section of the specification still described the hub and
       its 190, 35 and 100 ps budget, and the planned wide trunk rule was
       dropped without a trial.
     - moderate
     - The clock section of the specification is rewritten for the built
       structure. The wide rule on the trunk and H-tree is open.
     - this table and a layer report of the routed trunk (open)
   * - V7
     - No latency budget per region and no as-built table.
     - moderate
     - The trunk plan carries an as-built table per region from the routed
       layout of run 15.
     - trunk plan, as built
   * - V8
     - The wrong-gate walk of the check skipped the banks, and a region that
       matched no pin passed silently.
     - minor
     - The walk covers the bank gates, and an empty region fails. The
       registers expected on the ungated clock are not yet listed.
     - ``make check-clocks``
   * - V9
     - The specification said no chain crosses a clock region, but the
       eight banks share one chain and the event region, registers and
       top-level flops another.
     - minor
     - The specification now says which chains are shared.
     - floorplan check (chains of the lane groups and rule region)
