Anatase-LTC interface
=====================

``anatase_ltc`` takes the lane words of both link directions (A and B) from
the PHY, streams rule violation events to the trigger logic and is
configured and read over APB. Its ports and registers are given here fully
enough for you to verify the block from them. The function behind them is
described in the *Anatase-LTC specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``rxa_clk``, ``rxb_clk``
     - in
     - 1
     -
     - receive clocks of directions A and B, 1.0 GHz
   * - ``rxa_rst_n``, ``rxb_rst_n``
     - in
     - 1
     - asynchronous
     - receive domain resets, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``apb_presetn``
     - in
     - 1
     - asynchronous
     - APB reset, active low
   * - ``rxa_data``
     - in
     - 256
     - ``rxa_clk``
     - lane *i* word in bits 32 *i* + 31 to 32 *i*, symbol order from byte 0
   * - ``rxa_block_start``
     - in
     - 8
     - ``rxa_clk``
     - bit *i* is set when the word of lane *i* starts a block
   * - ``rxa_sync_header``
     - in
     - 16
     - ``rxa_clk``
     - bits 2 *i* + 1 to 2 *i* hold the sync header of lane *i*, read with
       ``block_start``. Bit 2 *i* + 1 holds H0, the first sync header bit on
       the lane, and bit 2 *i* holds H1, so an ordered set block (01b in the
       PCI Express notation) reads 10 here and a data block 01.
   * - ``rxa_valid``
     - in
     - 8
     - ``rxa_clk``
     - bit *i* is set when lane *i* offers a word
   * - ``rxb_data``, ``rxb_block_start``, ``rxb_sync_header``, ``rxb_valid``
     - in
     - as A
     - ``rxb_clk``
     - direction B, as direction A
   * - ``evt_valid``
     - out
     - 1
     - ``core_clk``
     - an event is presented
   * - ``evt_data``
     - out
     - 64
     - ``core_clk``
     - the event, stable while ``evt_valid`` is 1 and ``evt_ready`` is 0
   * - ``evt_ready``
     - in
     - 1
     - ``core_clk``
     - the trigger logic accepts the event in this cycle
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - APB controls
   * - ``apb_paddr``
     - in
     - 16
     - ``apb_clk``
     - byte address, with bits 1 to 0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - transfer complete, and refused or in error
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - static in each mode
     - scan shift enable and scan test mode, both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17
     - the clock of each chain
     - scan chains (chains 0 to 11 ``core_clk``, 12 and 13 ``rxa_clk``, 14
       and 15 ``rxb_clk``, 16 ``apb_clk``)

Receive ports
~~~~~~~~~~~~~

A lane word is taken at a rising edge of its receive clock when its valid
bit is 1, its direction is armed and neither its receive domain nor the core
is in reset. There is no backpressure. The bits of a lane that is not valid
are ignored. A block is four words (two to six for SKP), the first with
``block_start`` set, and its ``sync_header`` is read only with that word.

Event stream
~~~~~~~~~~~~

The event stream uses a valid/ready handshake. An event is transferred at
a rising edge of ``core_clk`` where ``evt_valid`` and ``evt_ready`` are
both 1. Once ``evt_valid`` rises, ``evt_valid`` and ``evt_data`` hold until
the transfer. You may change ``evt_ready`` at any time, and the block does
not wait for it before raising ``evt_valid``. While the core is in reset,
``evt_valid`` is 0.

APB
~~~

The APB interface follows the AMBA APB protocol with wait states. A
transfer completes in the access phase in which ``apb_pready`` is 1, and
takes at least four ``apb_clk`` cycles, because each access crosses into
the core clock and back. ``apb_pslverr`` is 1 with ``apb_pready`` when the
transfer is refused, which happens in these cases:

* The address is not mapped, or the transfer is a write to a read-only
  register.
* A rule descriptor is written while either direction is armed, flushing or
  closing.

A refused write changes nothing. A refused read returns 0. A transfer that
you start while the core is in reset waits with ``apb_pready`` 0 and is
carried out once the core has left reset. The first transfer after a core
reset therefore completes normally. While the APB domain is in reset,
``apb_pready`` is 0.

Registers
---------

Addresses are byte addresses. All registers are 32 bits wide, and bits not
listed read 0 and ignore writes. Read-only registers refuse writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x4C544300`` + ``RULE_ENGINES``
     - bits 7 to 0 ``RULE_ENGINES``
   * - ``0x0004``
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``ARM_A``, bit 1 ``ARM_B``
   * - ``0x0008``
     - ``STATUS``
     - RO
     - 0
     - bits 3 to 0 lane group clocks open (bit 0 lane group A0, A lanes 0 to
       3, bit 1 A1, A lanes 4 to 7, bit 2 B0, B lanes 0 to 3, bit 3 B1, B
       lanes 4 to 7), bit 4 rule region clock open, bits 10 to 8 LTSSM state A, bits 14 to 12 LTSSM state B
   * - ``0x000C``
     - ``CROSS_K``
     - RW
     - 4
     - bits 3 to 0 ``K``, where 0 is taken as 1
   * - ``0x0010``
     - ``EQ_LIMITS_A``
     - RW
     - ``0x00000A18``
     - bits 5 to 0 FS (reset 24), bits 13 to 8 LF (reset 10)
   * - ``0x0014``
     - ``EQ_LIMITS_B``
     - RW
     - ``0x00000A18``
     - as ``EQ_LIMITS_A``, for direction B
   * - ``0x0018``
     - ``TIMEOUT``
     - RW
     - 0
     - bits 23 to 0 timeout in units of 256 core cycles, where 0 disables
   * - ``0x0020``
     - ``SET_DROPS``
     - RO
     - 0
     - sets dropped at a full rule lane queue, saturating, with direction A
       in bits 15 to 0 and direction B in bits 31 to 16
   * - ``0x0024``
     - ``DETAIL_DROPS``
     - RO
     - 0
     - bits 15 to 0 detail events dropped, saturating
   * - ``0x0030`` to ``0x003C``
     - ``OVERFLOW0`` to ``OVERFLOW3``
     - RO
     - 0
     - words lost at a full receive FIFO, eight bits a lane, saturating.
       ``OVERFLOW0`` holds A lanes 0 to 3 (lane 0 in bits 7 to 0),
       ``OVERFLOW1`` A lanes 4 to 7, ``OVERFLOW2`` B lanes 0 to 3,
       ``OVERFLOW3`` B lanes 4 to 7
   * - ``0x0040`` + 4 *b*
     - ``HIST_POINTER0`` to ``HIST_POINTER7``
     - RO
     - 0
     - for bank *b*, bits 7 to 0 next entry to write, bit 8 the bank has
       wrapped
   * - ``0x0400`` + 8 *s*
     - ``RULE_WORD0`` of slot *s*
     - RW
     - 0
     - bits 7 to 0 value, bits 15 to 8 mask, bits 19 to 16 field, bits 22
       to 20 operator, bits 31 to 24 state mask (bit *n*: LTSSM state *n*)
   * - ``0x0404`` + 8 *s*
     - ``RULE_WORD1`` of slot *s*
     - RW
     - 0
     - bits 6 to 0 type mask (bit *t* - 1: type code *t*)
   * - ``0x8000`` + ``0x1000`` *b* + 16 *e* + 4 *w*
     - ``HISTORY``
     - RO
     - kept
     - word *w* (0 to 3) of entry *e* (0 to 255) of bank *b* (0 to 7),
       holding record bits 32 *w* + 31 to 32 *w*

Rule slots run from 0 to ``4 * RULE_ENGINES`` - 1. An access to a slot
beyond them is not mapped. Bank *b* is ``4d + p`` for lanes ``2p`` and
``2p + 1`` of direction *d* (A is 0).

Counters (``SET_DROPS``, ``DETAIL_DROPS``, ``OVERFLOW``) are cleared only by
a reset. The core reset clears the first two, and the receive domain reset
clears the overflow counters.

History reads
~~~~~~~~~~~~~

A read of word 0 of a history entry reads the whole record from the bank
into a holding register and returns its bits 31 to 0. A read of word 1, 2
or 3 returns that part of the holding register, whatever its address names
for bank and entry. To read a record, you read word 0 and then words 1
to 3. You then get one record even when the bank writes the entry between
the reads. An entry that has not been written since the SRAM was powered up
returns whatever the SRAM holds. Once a bank has wrapped, its oldest valid
entry is the entry at its pointer. Before that, it is entry 0.

Events
------

Bits 63 to 62 give the kind of event, ``10`` for a summary event and ``01``
for a detail event.

.. list-table:: Summary event
   :header-rows: 1

   * - Bits
     - Field
   * - 63 to 62
     - ``10``
   * - 61
     - direction (0 A, 1 B)
   * - 60
     - a detail event was dropped, flagged from the cycle given under
       Conflicts and priorities
   * - 59
     - a set was dropped at a full rule lane queue, flagged from the cycle
       given under Conflicts and priorities
   * - 58 to 51
     - lane mask
   * - 50 to 44
     - lowest violated rule code
   * - 43 to 34
     - number of violated checks, saturating at 1023
   * - 33 to 31
     - LTSSM state
   * - 30 to 24
     - zero
   * - 23 to 0
     - timestamp

.. list-table:: Detail event
   :header-rows: 1

   * - Bits
     - Field
   * - 63 to 62
     - ``01``
   * - 61
     - direction
   * - 60
     - a detail event was dropped, flagged from the cycle given under
       Conflicts and priorities
   * - 59
     - a set was dropped at a full rule lane queue, flagged from the cycle
       given under Conflicts and priorities
   * - 58 to 51
     - lane mask of the lanes that violated the slot
   * - 50 to 44
     - rule slot
   * - 43 to 36
     - field value (field AND mask) of the lowest violating lane
   * - 35 to 24
     - zero
   * - 23 to 0
     - window timestamp

Rule codes 0 to 63 are rule slots. Code 64 is link number disagreement
across the lanes of a direction, 65 lane number order, 66 link number
disagreement between the directions, and 67 an LTSSM timeout. Codes 64 to
67 appear only in summary events and count one check each. The timestamp is
a value of the core timestamp counter described in the *Anatase-LTC
specification*, Clocks, resets and modes. The latency of an event is the
counter value in the first cycle in which ``evt_valid`` presents it, minus
its timestamp.

Conflicts and priorities
------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB history read and a record write to the same bank in one cycle
     - the write goes first, and the read waits for the next cycle without
       a write, which comes within four cycles
   * - APB read of word 0 while the bank overwrites that entry
     - the read returns the old record if it reads first, else the new one,
       and words 1 to 3 always match the word 0 read
   * - two records for one bank in one cycle
     - the lower lane is written first, the other in the next free cycle,
       and neither is lost
   * - a descriptor write while a direction is armed (during a window)
     - refused with ``apb_pslverr``, and the table is unchanged
   * - a summary and a detail event ready in one cycle
     - the summary goes first
   * - summaries of both directions ready in one cycle
     - they take turns, starting with the direction that did not go last
   * - a new summary while the direction's pending summary waits
     - merged into it, as described in the *Anatase-LTC specification*,
       Summary and detail events
   * - a new summary in the cycle in which the direction's pending summary
       moves to the stream register
     - becomes the next pending summary
   * - a set arriving while its rule lane queue is full
     - the set is dropped and counted in ``SET_DROPS``, and its history
       record is still written. The drop is flagged in the first event
       presented from the sixth cycle after the set's last word left its
       FIFO.
   * - a detail event whose holder is full, or with the queue full
     - dropped and counted in ``DETAIL_DROPS``. A drop at a full holder is
       flagged in the first event presented from the fourth cycle after
       the phase that evaluated the rule slot. A drop at a full queue is
       flagged in the first event presented from the sixth cycle after
       that phase, later by the cycles that the detail waited in its
       holder for a port (at most ``RULE_ENGINES / 2 - 1``).
   * - ``evt_ready`` low
     - the presented event holds, new summaries merge, and detail events
       fill the queue and then drop
   * - arming while the direction still flushes or closes
     - takes effect at once
   * - a disarm or a ``TIMEOUT`` write in the cycle in which a timeout falls
       due
     - the timeout may or may not be reported, and at most once

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Receive ports
     - Event stream
     - APB
   * - ``core_rst_n``
     - words discarded, and both directions come up disarmed
     - ``evt_valid`` 0, and pending events and the queue are lost
     - transfers wait until the core has left reset, and all registers
       return to their reset values
   * - ``rxa_rst_n`` or ``rxb_rst_n``
     - words of that direction discarded, its partial blocks dropped and
       its overflow counters cleared
     - unaffected, apart from sets that are not received
     - unaffected
   * - ``apb_presetn``
     - unaffected
     - unaffected
     - ``apb_pready`` 0 during reset, and a core-side access already
       started completes with its answer discarded

After you release a reset pin, the reset lasts until the fourth rising edge
of the clock of its domain. From the next cycle on, all ports take
transfers again.
