Anatase-LTC specification
=========================

Anatase-LTC records and checks PCIe Gen5 x8 link training. It watches both
directions of the link (A and B), decodes every ordered set on all sixteen
lanes, checks each set against a table of training rules, writes a
run-length history of what each lane sent, and streams rule violations to
the analyzer's trigger logic. The analyzer carries two copies, one for each
x8 half of an x16 capture. This specification describes one copy.

The block is hardened flat as one level, ``anatase_ltc``, in ASAP7. It holds
about 127,500 standard cells and twelve SRAM macros: eight ``fakeram_256x128``
history banks and four ``fakeregfile_128x64`` event queue macros. You will
find the ports and registers in the *Anatase-LTC interface* document.

Overview
--------

In each direction the PHY delivers eight lanes of 32-bit words with a
block-start flag, a two-bit sync header and a valid flag, one word a lane in
each cycle of the 1.0 GHz receive clock. Each lane has a receive FIFO,
which moves the words into the 1.125 GHz core clock. Behind each FIFO an
ordered-set decoder frames 128b/130b blocks and turns each block into a set
record of sixteen byte-wide fields. The set record goes two ways:

* to the lane's history former, which compresses runs of identical sets into
  128-bit history records, written to the history bank of the lane pair.
* to the lane's rule lane, which checks the set against every rule slot of
  the rule table and reports violations.

The rule lanes of a direction report to one summary former. Each four-cycle
window produces at most one summary event for each direction, plus one
detail event for each violated rule slot. Summary events go straight to the
event stream, and detail events pass through a 512-entry queue. From the
host, you configure the block, arm each direction and read history over APB.

Throughput is one word a lane in every core cycle, sixteen lane-words a
cycle in total, with no backpressure toward the PHY. Since the receive
clocks run at 1.0 GHz and the core at 1.125 GHz, the core has 12.5% spare
capacity on each lane.

Sizing parameter
----------------

``RULE_ENGINES`` sets the number of rule engines in each rule lane. It may
be 8 to 16. Each set is checked against ``4 * RULE_ENGINES`` rule slots. The
value is chosen from the first synthesis so that the synthesized cell count
comes nearest the planned size.

The planned size was about 50,000 cells, and no value in the range reaches
it. The first synthesis gave 141,025 cells at 12 engines and 124,290 at 8.
Each engine costs about 4,200 cells across the sixteen lanes, and the rest
of the block is about 91,000 cells, 30,000 of them flip-flops.
``RULE_ENGINES`` is therefore 8, which gives 32 rule slots, and the planned
size is corrected to about 124,000 cells. The run record of the first
synthesis gives the counts. The last changes before RTL freeze, the
registered regional enables and the detail drain to any queue port, bring
the frozen RTL to 127,513 cells at 8 engines.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Clock region
     - Function
   * - Receive FIFO
     - 16
     - write side in its receive clock, read side in its lane group
     - 8 words of 35 bits (data, block start, sync header), Gray pointers
   * - Ordered-set decoder
     - 16
     - lane group
     - frames blocks, extracts fields, counts identical sets
   * - History former
     - 16
     - lane group
     - turns each ended run into a history record
   * - Rule table
     - 1
     - register block, local gates
     - ``4 * RULE_ENGINES`` rule descriptors
   * - Rule lane
     - 16
     - rule region
     - two-entry set queue and ``RULE_ENGINES`` rule engines
   * - Cross-lane checker
     - 2
     - rule region
     - link and lane number agreement
   * - Shadow LTSSM
     - 2
     - rule region
     - training state of each link partner, timeouts
   * - History bank
     - 8
     - one bank region each
     - one ``fakeram_256x128``, circular
   * - Event unit
     - 1
     - event region, local gates
     - pending summaries, detail staging, 512-entry queue, stream register
   * - APB interface and registers
     - 1
     - ``apb_clk`` side and event region
     - configuration, arming, counters, history readout

Receive FIFO
~~~~~~~~~~~~

While its direction is armed, the write side stores every word whose valid
flag is set. The read side pops at most one word a cycle and hands it to the
decoder. Pointers are four bits wide (depth 8) and cross in Gray code
through two-flop synchronizers. The stored words cross as held data. A word
is read only after its write pointer has been synchronized, so it has been
stable for at least two read-side cycles.

At line rate the FIFO does not fill. The read side drains faster than the
write side fills, and the pointer round trip (two synchronizer stages each
way plus one register) is shorter than eight words. A word that arrives at a
full FIFO is lost and counted in the overflow counter of the lane. This
eight-bit counter saturates, is kept in Gray code on the write side and is
synchronized into the core clock.

Ordered-set decoder
~~~~~~~~~~~~~~~~~~~

A block starts at a word with ``block_start`` set. Its sync header is taken
from that word. Symbol *k* of a block is byte *k* mod 4 of word *k* div 4,
with byte 0 in bits 7 to 0. The decoder classifies a block as follows.

.. list-table::
   :header-rows: 1

   * - Type code
     - Set
     - Recognized by
     - Length in words
   * - 1
     - TS1
     - sync header ``10``, symbol 0 is ``1E``
     - 4
   * - 2
     - TS2
     - sync header ``10``, symbol 0 is ``2D``
     - 4
   * - 3
     - EIEOS
     - sync header ``10``, symbol 0 is ``00`` and symbol 1 is ``FF``
     - 4
   * - 4
     - EIOS
     - sync header ``10``, symbol 0 is ``66``
     - 4
   * - 5
     - SKP
     - sync header ``10``, symbol 0 is ``AA``
     - ends with the word whose byte 0 is ``E1``, 2 to 6 words
   * - 6
     - data block
     - sync header ``01``
     - 4
   * - 7
     - malformed
     - any other first word, a SKP with no ``E1`` in six words, or a new
       ``block_start`` before the block has ended
     - four words for an unrecognized first word (fewer when a new
       ``block_start`` cuts it), six for a SKP set with no ``E1``, the words
       received for a block cut short

A SKP set holds 4 to 20 SKP symbols (``AA``) followed by the SKP end symbol
(``E1``) and three more symbols, so it is 8 to 24 symbols long and always
ends on a word boundary. Words that arrive between blocks without
``block_start`` are ignored. A block cut short by a new ``block_start`` is
reported as a malformed set of the words received, and the new block is
decoded normally.

Each finished block becomes a set record. Its timestamp is the value of the
core timestamp counter in the cycle in which the block's last word left the
FIFO. A block cut short is stamped in the cycle in which the word that cut
it left the FIFO. The record holds sixteen fields of eight bits. Fields 1 to 11, 14 and
15 are zero for all types other than TS1 and TS2.

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - 0
     - type code
   * - 1
     - link number (symbol 1)
   * - 2
     - lane number (symbol 2)
   * - 3
     - N_FTS (symbol 3)
   * - 4
     - data rate identifier (symbol 4)
   * - 5
     - training control (symbol 5)
   * - 6
     - equalization control (symbol 6: EC in bits 1 to 0, preset in bits 6 to
       3, use-preset in bit 7)
   * - 7
     - pre-cursor coefficient C-1 (symbol 7, bits 5 to 0)
   * - 8
     - cursor coefficient C0 (symbol 8, bits 5 to 0)
   * - 9
     - post-cursor coefficient C+1 (symbol 9, bits 5 to 0)
   * - 10
     - coefficient sum C-1 + C0 + C+1
   * - 11
     - equalization flags: bit 0 sum equals FS, bit 1 4 x C-1 <= FS, bit 2
       C0 - C-1 - C+1 >= LF, bit 3 use-preset (symbol 6 bit 7), bit 4
       reject coefficients (symbol 9 bit 6), bits 7 to 5 zero
   * - 12
     - identical count: the number of identical consecutive sets, this one
       included, saturating at 255. It restarts at 1 with the first set
       after an arm.
   * - 13
     - length of the set in words
   * - 14
     - lane number check: symbol 2 XOR the physical lane number (0 to 7)
   * - 15
     - symbol 10

You set FS and LF in the ``EQ_LIMITS`` register of each direction. Two sets
are identical when they have the same type and, for TS1 and TS2, the same
symbols 1 to 9. SKP and EIEOS sets are interleaved with training sets. They
neither count toward nor break a run of identical sets, and their identical
count is 0. The decoder takes two cycles, and the record is ready in the
second cycle after the last word left the FIFO.

History former
~~~~~~~~~~~~~~

A run is a sequence of identical sets, with SKP and EIEOS sets left out. A
run ends when a set that is not identical arrives, and the former then
raises its record flag with the 128-bit history record of the run that
ended. The flag stays up, and the record stays unchanged, until the bank
takes it. Most sets that end a run are four words long, so runs end at most
once every four cycles and the bank normally takes a record before the next
run ends. A block cut short can end a run two words (two or three core
cycles) after the previous end. When a run ends while the flag is still up, the
new record waits in a second register, the flag stays up, and the bank
takes the two records in order.

The history record has the following layout.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 127 to 125
     - type code
   * - 124
     - direction (0 A, 1 B)
   * - 123 to 121
     - physical lane number
   * - 120
     - the run was still open at disarm
   * - 119
     - the run had more than 65,535 sets (the length holds 65,535)
   * - 118 to 112
     - zero
   * - 111 to 40
     - symbols 1 to 9 of the run's sets, symbol 1 in bits 111 to 104 and
       symbol 9 in bits 47 to 40 (zero for types other than TS1 and TS2)
   * - 39 to 24
     - run length in sets, saturating at 65,535
   * - 23 to 0
     - timestamp of the run's first set

The run length counts the sets of the run, SKP and EIEOS left out.

When you disarm a direction, each former of that direction closes its open
run after the FIFO flush and writes it with the open-at-disarm flag. The
history then holds everything received up to the disarm.

Rule table and rule lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

The rule table holds ``4 * RULE_ENGINES`` descriptors. Each descriptor that
you program has a field number (0 to 15), a mask, a value, an operator, a
type mask and a state mask. A set violates the rule when the rule is
qualified and its condition is false. The rule is qualified when the
operator is not 0, the type mask has the bit of the set's type
(bit *type* - 1) and the state mask has the bit of the lane's qualifying
LTSSM state.

.. list-table::
   :header-rows: 1

   * - Operator
     - Condition, with *x* = field AND mask
   * - 0
     - rule disabled, never violated
   * - 1
     - *x* = value
   * - 2
     - *x* /= value
   * - 3
     - *x* < value (unsigned)
   * - 4
     - *x* >= value
   * - 5
     - *x* <= value
   * - 6
     - *x* > value
   * - 7
     - false: every qualified set violates the rule

A two-bit phase counter divides time into four-cycle windows. It counts
while the rule region is clocked and stops while the region's clock gate is
closed, so the windows have no fixed alignment to the timestamp.

Each rule lane keeps a queue of two set records. At the start of every
window the lane takes the oldest record from its queue (a record that
arrives at the start of a window is taken at once). In phase *p* of the
window, engine *e* evaluates rule slot ``4e + p`` on the taken set. All
sixteen lanes read the descriptor of engine *e* from one shared four-way
multiplexer, so the table is read once a phase, not once a lane. Each set
therefore gets all ``4 * RULE_ENGINES`` checks in one window.

Two sets can end within one window when the second is a two-word SKP set
or a block cut short. The queue absorbs the second. A set is dropped when it would
wait more than six cycles for its window. This happens when it arrives while
two sets wait, or in phase 1 while one set waits. A dropped set is counted
in the ``SET_DROPS`` counter of its direction. The cycle from which the drop
is flagged is given in the *Anatase-LTC interface*, Conflicts and
priorities.

Shadow LTSSM and qualifying state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each direction has a shadow LTSSM that follows the link partner that
transmits in that direction.

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Own set types
     - Next state on a set taken in a window
   * - 0
     - Detect
     - none
     - TS1: Polling.Active
   * - 1
     - Polling.Active
     - TS1
     - TS2: Polling.Configuration
   * - 2
     - Polling.Configuration
     - TS2
     - TS1 with link number not PAD (``F7``): Configuration
   * - 3
     - Configuration
     - TS1, TS2
     - data block: L0
   * - 4
     - L0
     - data block
     - TS1: Recovery; EIOS: Electrical Idle
   * - 5
     - Recovery
     - TS1, TS2
     - TS1 with EC not 0: Recovery.Equalization; data block: L0; EIOS:
       Electrical Idle
   * - 6
     - Recovery.Equalization
     - TS1
     - TS1 with EC = 0, or TS2: Recovery
   * - 7
     - Electrical Idle
     - EIOS
     - EIEOS or TS1: Recovery

The LTSSM moves at most once a window, on the lowest-numbered lane whose
taken set triggers a transition. When you arm a direction, its LTSSM and
the qualifying states of all its lanes are put in Detect.

Because the lanes of a direction are skewed against each other, one lane
can send the sets of a new state while another still sends the old ones.
Each lane therefore keeps a separate qualifying state. When a lane takes a
set, the target state of the set is the state that the LTSSM enters on that
set alone from its state at the start of the window, or that state itself
when the set triggers no transition. If the set type is one of the own set
types of the target state, the qualifying state of the lane becomes the
target state. Otherwise the lane keeps its old qualifying state. The
qualifying state is held through all four phases of the set. As a result, a
lane that lags by a few sets is judged in the state that its sets belong
to, and a lane that leads is judged in the new state from its first set of
that state on.

Each direction has a timeout. The LTSSM counts the core cycles it spends in
one state. In Polling.Active, Polling.Configuration, Configuration, Recovery
and Recovery.Equalization, a count that reaches ``TIMEOUT`` x 256 raises a
timeout violation (rule code 67) once for that stay in the state. You
disable timeouts by setting ``TIMEOUT`` to 0. While a direction is
disarmed, its timer stops and its LTSSM keeps its state until the next arm
puts it in Detect. A ``TIMEOUT`` write applies from the direction's next
state change. Its effect on the current stay is not defined.

Cross-lane checker
~~~~~~~~~~~~~~~~~~

Each direction has a cross-lane checker. Once a window it compares, for
each lane, the last TS1 or TS2 set that its rule lane has taken up to the
window (a dropped set does not count, SKP and EIEOS sets are skipped, and
any other type ends the run), and only when every lane of the direction is in a run
of TS1 or TS2 sets whose identical count is at least ``K`` (the
``CROSS_K`` register, default 4). You must set ``K`` so that it exceeds the
lane-to-lane skew, counted in sets, by one. Runs are compared rather than
single sets, so that a transition from PAD to a link number does not show
as a disagreement while the lanes cross it at different times.

.. list-table::
   :header-rows: 1

   * - Rule code
     - Check
     - Lane mask reported
   * - 64
     - every lane has the link number of lane 0
     - lanes whose link number differs from lane 0
   * - 65
     - every lane number is PAD, or equals the physical lane number (normal
       order) or 7 minus it (reversed order, chosen when lane 0 reports 7)
     - lanes that break the order
   * - 66
     - direction A's link number equals direction B's, when both directions
       pass check 64 and neither is PAD (reported by direction A)
     - none

A check that fails is reported in the window in which it starts failing,
and again only after it has passed, or could not be made, in between.

Summary and detail events
~~~~~~~~~~~~~~~~~~~~~~~~~

The rule lanes of a direction report each window to the summary former. At
the end of a window with at least one violation (rule slots, cross-lane
checks or timeout), the direction forms one summary event. It carries the
mask of lanes with a violation, the lowest violated rule code, the number of
violated checks (saturating at 1023), the LTSSM state after the window's
transition, and the window timestamp. The window timestamp is the earliest
timestamp among the sets taken in that window, or the counter value in the
window's second cycle when the window took none.

Every violated rule slot also gives one detail event, with the mask of the
direction's lanes that violated it, the field value (field AND mask) of the
lowest such lane, and the window timestamp.

Each direction keeps one pending summary. A new summary merges into a
pending one that has not yet been presented. The lane masks are ORed and
the counts added, the lowest rule code and the earliest timestamp are kept,
and the newer LTSSM state is taken. The stream register presents one event
at a time and holds it unchanged until you accept it with ``evt_ready``.
When the stream register is free, a pending summary goes first (directions
take turns when both are pending), and a detail event from the queue goes
only when no summary is pending.

Detail events are staged in one holding register for each engine and
direction. The holders are written as the phases are evaluated and drained
into the queue at up to four a cycle, so a burst of violations in one phase
is kept. Any full holder may take any of the four queue write ports. The
holders are served in round-robin order, starting after the fourth holder
drained in the last cycle that drained four, and the first four full
holders in that order take ports 0 to 3. No port idles while a holder
waits, whatever the alignment of the sets of the two directions to the
windows. Neither direction is served first, and a full holder waits at most
``RULE_ENGINES / 2 - 1`` cycles. A detail event that finds its holder still
full and not draining, or the queue full, is dropped and counted in
``DETAIL_DROPS``. The cycle from which the drop is flagged is given in the
*Anatase-LTC interface*, Conflicts and priorities. Detail events are not
ordered. Each carries its rule slot, lane mask and window
timestamp.

Latency
~~~~~~~

While you hold ``evt_ready`` high, the bound is 16 core cycles from the last
word of an ordered set leaving its FIFO to the first event of that set on
the stream. Cycle 0 is the cycle in which the last word leaves the FIFO. A
set record that reaches its rule lane in the first cycle of a window is
taken at once.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - decode (record at the rule lane in cycle 2)
     - 2
   * - wait for the window start
     - 0 to 3
   * - four phases
     - 4
   * - form the summary (results of the last phase, then the summary
       register)
     - 2
   * - stream register (loaded straight from the summary when it is free,
       else from the pending summary)
     - 1
   * - worst first set
     - 12

Two sets can end in one window only when the second is a two-word SKP set
or a block cut short. The second set then waits at most 5 cycles for its window, which gives 14, or 15
when the summary of the other direction goes first. The testbench prints
the worst latency it measures as ``FIGURE event_latency_cycles``.

The bound holds for every set that the rule lane takes. A set that arrives
while one set waits is taken at most six cycles later, which gives at most
15 cycles, or 16 when the other direction's summary goes first. A burst of
short sets (SKP sets back to back, or blocks cut short by the next block
start) would make a third set wait longer. That set is dropped and counted
in ``SET_DROPS`` instead. It gets no check and no event, so the bound is
missed for it. A rule lane takes one set a window, which at one receive
word a nanosecond is one set per 3.56 words. A lane keeps up while no two
short sets come in a row and its sets average at least 3.56 words (a
two-word SKP set after every fourth four-word set at most). Denser short
sets, such as a two-word SKP set after every four-word set, fill the queue,
and sets are dropped while they last. Because a transmitter schedules SKP
sets 370 to 375 blocks apart, bursts come mainly from malformed traffic.
The testbench measures them separately as ``FIGURE burst_latency_cycles``,
which takes 65535 when a set of the bursts is dropped, and prints the
number of dropped sets as ``FIGURE burst_set_drops``.

History bank
~~~~~~~~~~~~

Bank ``4d + p`` holds lanes ``2p`` and ``2p + 1`` of direction *d* in one
``fakeram_256x128``. It writes at most one record a cycle, at its write
pointer, and wraps after entry 255. When both formers of the pair hold a
record, the lower lane goes first, then the other. The bank is clocked in
every cycle in which a record flag or an APB read request is up. A record
is therefore written in the cycle after its flag is registered, and the
record wires run to the SRAM with no register stage. The gate enable
register of the bank is described under Clock plan.

When you read word 0 of a history entry over APB, the bank reads the whole
128-bit record in a cycle without a write and copies it into a holding
register. Words 1 to 3 are returned from the holding register. The four
words of one read therefore belong to one record, even when the bank
overwrites the entry in between.

Event queue
~~~~~~~~~~~

The queue is a 512-entry FIFO across four ``fakeregfile_128x64`` macros.
Entry *n* is row *n* div 4 of macro *n* mod 4. Up to four events are
written a cycle, to consecutive entries, and one is read a cycle. The
output registers of the macros serve as the prefetch register in front of
the stream register.

Arming, flushing and closing
----------------------------

``CONTROL`` holds one arm bit for each direction. While a direction is
armed, its receive FIFOs store every valid word. When you clear the arm bit,
the following happens.

#. The write sides stop storing words once the cleared bit has been
   synchronized into the receive clock.
#. The read sides keep popping (flush) until every FIFO of the group has
   been empty for 16 consecutive cycles. Flushed words are decoded and
   checked like any others.
#. Each decoder discards a partial block, and each former closes its open
   run and raises its record flag with the open-at-disarm flag set.
#. The lane group's clock gate closes a cycle after the group is
   disarmed, flushed and closed, every record flag is clear and no set
   record is in flight. The rule region's gate closes a cycle after every
   lane group has closed, every rule lane queue is empty and the last
   window's results have been passed to the event unit.

The lane groups act on the arm bits one cycle after you write ``CONTROL``.
If you arm a direction again while it is still flushing or closing, the arm
takes effect then, and the runs closed by the disarm stay closed.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Reset
   * - ``core_clk``
     - 0.888889 ns (1.125 GHz)
     - chip clock generator, southwest corner
     - ``core_rst_n``
   * - ``rxa_clk``
     - 1.0 ns
     - direction A PHY, north edge
     - ``rxa_rst_n``
   * - ``rxb_clk``
     - 1.0 ns
     - direction B PHY, east edge
     - ``rxb_rst_n``
   * - ``apb_clk``
     - 10 ns
     - host fabric, south edge
     - ``apb_presetn``

All four clocks are asynchronous to each other, and all resets are active
low. Each reset enters through a separate reset synchronizer, made of two
flops with an asynchronous clear followed by two plain retiming flops. The
flops with the asynchronous clear are the only asynchronous registers of
the block. All other registers take a synchronous reset from the second
retiming flop, or have no reset. Assertion therefore reaches the whole
domain in one clock edge, and both assertion and release are timed paths.
While the reset of a domain is asserted, and for four cycles after its
release, every clock gate enable of the domain is forced on. The registers
behind closed gates then see the clock edges that their synchronous reset
needs.

The core timestamp counter is cleared by the core reset and counts every
``core_clk`` cycle. If ``core_rst_n`` rises more than a setup time before
rising edge 1 of ``core_clk``, the counter reads *k* - 4 in the cycle after
rising edge *k*, for *k* >= 4.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What the other domains see
   * - ``core_rst_n``
     - every core register: arming (both directions disarmed), rule table,
       configuration, counters, LTSSMs, queues, pending events, history
       pointers. History SRAM contents are kept but unreachable, because
       the pointers restart at entry 0.
     - The receive write sides stop storing and hold their pointers at 0.
       APB transfers wait until the core has left reset. ``evt_valid`` is 0.
   * - ``rxa_rst_n`` (likewise ``rxb_rst_n``)
     - direction A's FIFO write sides and overflow counters
     - The core holds direction A's FIFO read pointers at 0, and its
       decoders drop partial blocks. Arming, runs, history and rule state
       are kept, and words resume when the reset ends.
   * - ``apb_presetn``
     - the APB side of the register interface
     - a core-side access already started completes, and its answer is
       discarded

A port refuses transfers while the logic behind it is in reset. Receive
words that arrive while their receive domain, or the core, is in reset are
discarded without being counted. The reset of a domain lasts until the
fourth rising edge of its clock after its reset pin rises. A transfer that
you offer in any later cycle is taken.

Modes
~~~~~

In ``func`` mode, the clocks run as listed above with ``scan_en`` and
``scan_mode`` at 0. In ``shift`` mode, every clock runs at 10 ns with
``scan_en`` and ``scan_mode`` at 1. The test enable of every clock gate is
``scan_en``, so all gates are open during shift. The ``scan_mode`` input
replaces the output of each reset synchronizer with its raw reset pin.

On the tester, you hold every reset pin high for the whole of a shift and
assert a reset only outside shift, with the clocks stopped or in a separate
capture cycle. The shift constraints therefore set the four reset pins
constant, and no reset budget applies in shift. The four clocks are
separate test clocks of one 10 ns period, launched together. Each chain is
on one clock, so no shift path crosses between them. The D pins of the scan
flops stay timed in shift against those clocks, and the paths into the
first stages of the synchronizers keep the 800 ps bound of the functional
mode.

There are 17 scan chains, each on one clock. Chain *i* runs from
``scan_in[i]`` to ``scan_out[i]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Count
   * - 0 to 11
     - ``core_clk``
     - 12
   * - 12 and 13
     - ``rxa_clk``
     - 2
   * - 14 and 15
     - ``rxb_clk``
     - 2
   * - 16
     - ``apb_clk``
     - 1

Flops are replaced by scan flops after the floorplan and stitched after
global placement by clock region and then by location. Each lane group has
one ``core_clk`` chain and the rule region has six, so none of those chains
leaves its region. The eight history banks are each too small for a
separate chain and share one. The event region, the registers and the
top-level flops share the last. No chain ends on the first stage of a
synchronizer. The flops of the reset synchronizers, which have an
asynchronous clear, are not on a chain.

Clock plan
----------

``core_clk`` enters at the southwest corner. A trunk of SLVT clock buffers
runs from the corner to the centre of the core, and an H-tree of three
four-way levels carries the clock from there to 64 leaf cells. Each leaf
buffer drives the regional gates of its cell. Every regional gate of a lane
group or the rule region is built as a clone set. The clones of the one
gate share its enable, and each clone sits at a separate cluster of sinks.
Every local gate from synthesis is split into clones of at most ten flops,
so that a local gate is the last cell above its flops. Where a sink lacks
one of the two gate levels, a buffer stands in its place. The structure,
the budgets and the figures as built are given in the *Anatase-LTC clock
trunk plan* document.

.. list-table::
   :header-rows: 1

   * - Region
     - Gate enable
     - Gates
   * - lane group (A lanes 0 to 3, A 4 to 7, B 0 to 3, B 4 to 7)
     - the direction is armed, flushing or closing, or the group still has
       a word, record flag or set in flight
     - 4
   * - rule and LTSSM region
     - any lane group is open, or a rule lane or the summary former is busy
     - 1
   * - history bank
     - a record flag of the lane pair, a run ending, or an APB read
     - 8
   * - event queue, stream and registers
     - local gates from synthesis
     - many

Each regional enable comes straight from one register, ORed only with the
gate override of the reset, and fans out to every clone of its set. The
enable register sits at the same depth of the tree as the flops. A clone
therefore sees the clock about two gate delays (80 ps) before the register
that launches its enable. The enable has about 700 ps at the slow corner
after uncertainty and 5% OCV, less the buffering of a net with up to 286
clones. The wide OR of the conditions of a region ends at the input of the
enable register, and that input is formed a cycle ahead of the cycle that
needs the clock:

* A lane group acts on a local copy of the arm bit, one cycle behind the
  register block. Its enable register takes the arm bit of the register
  block together with the conditions of the group. Every other condition
  rises only on a clock edge that the gate passes, so the register holds the
  gate open for one cycle after the group goes idle. A receive reset that
  reaches a closed group opens it a cycle after the reset has crossed, which
  only delays the pointer clear of an idle group.
* The rule region's enable register takes the four lane group enable
  registers, a set arriving or queued in a rule lane, a pending timeout or
  a running timer, and the linger count when it will still be nonzero in
  the next cycle. A set arrives at least a cycle after its group's enable
  register rises.
* A bank's enable register takes, from each of its two formers, a run that
  ends in this cycle or a record flag that is up, and the next value of the
  bank's read request from the register block. The bank is therefore
  clocked in every cycle in which a flag or a read request is up, and for
  one cycle after the last record leaves. The formers are up to about
  200 um from the bank's enable register.

You can read the lane group and rule region enable registers in
``STATUS``.

The receive clocks enter in the middle of their PHY pin spans and serve
only their band. ``apb_clk`` serves the APB interface near its pins.

Floorplan
---------

The core is a rectangle of width to height 1.5:1, sized for 53%
utilization, macros included. Synthesis of the frozen RTL gives 30,467 um2
of instances, of which 12,360 um2 are SRAM. The core is therefore
293.652 x 196.02 um (5,438 sites by 726 rows). With a 2.16 um margin on
each side the die is 297.972 x 200.34 um, 59,696 um2 at an aspect of
1.487. This outline is fixed at RTL freeze. The floorplan takes these
figures and does not resize the core from each synthesis. A later RTL change
needs a reason from a report, a review finding or a failing test.

.. code-block:: text

    y=196 +------------------------------------------------+---------+
          | lane groups A0-3 (west) and A4-7 (east)        |  lane   |
    y=162 +------------------------------------------------+  groups |
          | rule and LTSSM region, trunk hub in the middle |  B0-3   |
    y=88  +------------------------------------------------+---------+
          | HA0 HA1 | HA2 HA3 |  EVQ  | HB0 HB1 | HB2 HB3  |  lane   |
          |  (SRAM pairs face to face, pin channels)       |  groups |
    y=0   +------------------------------------------------+  B4-7   |
          ^ core_clk        evt_* and apb_* pins     x=250  +---------+ x=294

The pins of direction A line the north edge, above a band of its four lane
groups about 32 um deep. The pins of direction B line the east edge, beside
a column of its lane groups about 38 um wide. The rule region fills the
middle, where the set records of both bands meet. The event stream, APB and
scan pins are on the south edge, and ``core_clk`` enters at the southwest
corner.

The eight history SRAMs (16.72 x 84 um, pins on the left edge on M4) stand
in a row along the south edge, in face-to-face pairs with a 12 um logic
channel between the pin edges, so they are placed only in N and MY
orientation. The banks of direction A are on the west, and those of
direction B are next to the B column. The four queue macros (8.36 x 33.6 um)
stand in the middle of the row as one face-to-face pair stacked two high
(67.2 um of the row's 84 um), with a 12 um channel. The row is about 211 um
wide against about 250 um available, and the spare width goes to the
channels beside the queue macros. SRAMs block M1 to M4 only, so M5 to M7
route over them. Signals route on M2 to M7.

Power and grid
--------------

The grid uses the M1 and M2 rails, M5 and M6 straps, a macro grid on M5
that joins the M4 supply pins of the SRAMs, and M7 straps that are the
supply pins of the block. The M8 straps of the chip feed them, and the IR
drop analysis takes the crossings with those straps as its sources. The
limit is 3% of the supply on each rail. The analysis uses 3.0 mW for each
history SRAM and 1.2 mW for each queue SRAM. These SRAM figures are
estimates, because the SRAM models carry no power data.

Synthesis and flow
------------------

Synthesis runs in OpenROAD-flow-scripts at the slow corner, with the
hierarchy kept. Cells are LVT and SLVT, with SLVT held to 35% of cells or
fewer. The Yosys clock gating pass inserts the local gates, with ``scan_en``
as their test enable. ``DFFHQx4`` is not used. Floorplan, macro and pin
placement, power grid, scan, placement, clock tree, routing, ECO and
finishing run as Tcl stages of the project, and each stage saves a
database.
