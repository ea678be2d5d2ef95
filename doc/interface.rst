Witherod-BMRX interface
=======================

This document gives everything that you see at the block's ports, fully
enough to verify from. The function behind it is in the Witherod-BMRX
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Width
     - Direction
     - Clock
   * - west
     - ``lane0_clk``, ``lane1_clk``, ``lane2_clk``
     - 1
     - in
     - own
   * - west
     - ``laneN_data``
     - 18
     - in
     - ``laneN_clk``
   * - west
     - ``laneN_valid``
     - 1
     - in
     - ``laneN_clk``
   * - north
     - ``cfg_data``
     - 32
     - in
     - ``core_clk``
   * - north
     - ``cfg_valid``, ``cfg_first``, ``cfg_last``
     - 1
     - in
     - ``core_clk``
   * - north
     - ``cfg_ready``
     - 1
     - out
     - ``core_clk``
   * - east
     - ``dec_valid``, ``dec_burst_start``, ``dec_burst_end``
     - 1
     - out
     - ``core_clk``
   * - east
     - ``dec_symbols``
     - 18
     - out
     - ``core_clk``
   * - east
     - ``dec_reliability``
     - 36
     - out
     - ``core_clk``
   * - east
     - ``dec_onu_id``
     - 8
     - out
     - ``core_clk``
   * - south
     - ``core_clk``
     - 1
     - in
     - own
   * - south
     - ``rst_core_n``, ``rst_lane0_n``, ``rst_lane1_n``, ``rst_lane2_n``
     - 1
     - in
     - asynchronous, active low
   * - south
     - ``scan_en``
     - 1
     - in
     - static in each mode
   * - south
     - ``scan_in``, ``scan_out``
     - 11
     - in, out
     - chain c in ``core_clk`` for c < 8, else in ``lane(c-8)_clk``

Every input is registered at its pins and every output comes from a flop.
``scan_out`` is driven only once the chains are stitched in the layout.

Lanes
-----

Lane N carries samples 3N to 3N+2 of each 9-sample word. Sample 3N+i is in
bits ``6i+5 : 6i`` of ``laneN_data``, and sample 0 is the earliest. A lane
word is taken at every rising edge of ``laneN_clk`` while ``laneN_valid`` is
high. Data and valid are held from 200 ps before to 180 ps after the edge at
the pins.

The ADC deserializer must raise valid on all three lanes for the same word.
A segment is one run of valid high on all three lanes. The core starts on a
segment only once every lane holds two of its words, so a segment of one
word is lost, and its word takes no word time.
After any relock or reset it must drop valid on all three lanes, keep it low
for at least 24 lane cycles after the last of the four resets ends, and raise
it on all three for the same word. The deserializer cannot see the block's
resets, so the chip's reset controller must keep this rule. Between any two
segments, with or without a reset, keep valid low for at least 24 lane
cycles. A shorter gap of valid is not allowed, because the lane FIFOs' reserve can hide it, so whether it cuts
the burst depends on the clock phases. The first word after each rise carries the
first-word flag inside the block, and alignment is taken from it, so it holds
at any phase between the lane clocks and ``core_clk``.

Configuration stream
--------------------

A word is transferred in a ``core_clk`` cycle with ``cfg_valid`` and
``cfg_ready`` both high. ``cfg_first`` marks the first word of a packet and
``cfg_last`` its last, so a one-word packet has both. ``cfg_ready`` is low
while the block is in reset and while a packet that writes the SRAM waits for
it. The first word of a packet is its header:

.. list-table::
   :header-rows: 1

   * - Bits of the header
     - Field
   * - 31:24
     - opcode
   * - 23:16
     - ONU ID, where the opcode uses one
   * - 15:0
     - argument, where the opcode uses one

Fields that the opcode does not use, and bits 7:0 of a ``SET_PARAM``
argument, are ignored.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Words
     - Argument and following words
     - Effect
   * - 0x00
     - ``NOP``
     - 1
     - none
     - none
   * - 0x01
     - ``SET_TIME``
     - 2
     - word 1: time
     - the next word read gets this time. While the core reads, the word
       read in the cycle after the transfer of the packet's last word gets
       the time, and a burst that runs then runs on by its word count.
   * - 0x02
     - ``BURST``
     - 2
     - argument: length L; word 1: start time S
     - appends a burst-map entry for the ONU
   * - 0x03
     - ``WRITE_ONU``
     - 9
     - words 1 to 8: snapshot bits ``32(w-1)+31 : 32(w-1)`` in word w
     - writes the ONU's snapshot, clears its histogram record, sets its
       valid bit
   * - 0x04
     - ``CLEAR_ONU``
     - 1
     - none
     - clears the ONU's valid bit, so it uses the default snapshot
   * - 0x05
     - ``SET_PARAM``
     - 2
     - bits 15:8: parameter number; word 1: value
     - sets a parameter

A packet begins at a word with ``cfg_first`` and ends at the next word
with ``cfg_last``. The parser drops a word without ``cfg_first`` that arrives
outside a packet. A word with ``cfg_first`` inside a packet drops the
unfinished packet and begins a new one. A packet with an unknown opcode, an
unknown parameter number, or a ``cfg_last`` on another word than its last is
dropped whole. Release 2.1 knows parameter numbers 0 to 4 and release 2.2
knows 0 to 5, so both drop a ``SET_PARAM`` of number 6 or above, and release
2.1 also drops one of number 5. After a core reset the parser waits for a
word with ``cfg_first``, so only the rest of a packet cut by the reset is
dropped, and a packet that you begin after the reset is parsed in full.

Parameters
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Width
     - Reset value
   * - 0
     - ``PREAMBLE_WORDS``
     - 16
     - 64
   * - 1
     - ``STEP_PREAMBLE``
     - 4
     - 0
   * - 2
     - ``STEP_TRACK``
     - 4
     - 3
   * - 3
     - ``REL_SHIFT``
     - 3
     - 3
   * - 4
     - ``MIN_LEVEL_COUNT``
     - 16
     - 16
   * - 5
     - ``TRACK_HOLD`` (release 2.2)
     - 1
     - 0

A parameter takes effect within four cycles of its packet's last word. Change
parameters only while no burst is live and no entry starts within 16 words.
Higher value bits than the width are ignored, so ``TRACK_HOLD`` takes bit 0
of the value. A write of one parameter changes no other, and a core reset
returns every parameter to its reset value, while a lane reset keeps them.

When a burst's ``TRACK_HOLD`` is 1, its words from word ``PREAMBLE_WORDS``
on make no update of the kernel, from word 0 if ``PREAMBLE_WORDS`` is 0 (the
Track hold section of the Witherod-BMRX specification). With ``TRACK_HOLD``
at 0, release 2.2 behaves at its ports exactly as release 2.1.

Decision stream
---------------

The block sends one word for every word of a burst, in order, on a stream
with no back-pressure.

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning while ``dec_valid`` is high
   * - ``dec_symbols[2j+1:2j]``
     - symbol j of the word (0 is the lowest PAM4 level)
   * - ``dec_reliability[4j+3:4j]``
     - reliability of symbol j
   * - ``dec_burst_start``
     - word 0 of the burst
   * - ``dec_burst_end``
     - word L-1 of the burst
   * - ``dec_onu_id``
     - the burst's ONU

While ``dec_valid`` is low every other output is 0, except for one cycle
after a burst is cut by a loss of alignment or a reset of a lane: that cycle
has ``dec_burst_end`` high, ``dec_valid`` low and the burst's ``dec_onu_id``,
and tells the framer that the burst ended early. A core reset cuts a burst
with no such cycle. Every word read before a loss of alignment or a lane
reset is still sent, and the cut cycle follows the last of them. A core reset
drops the words and the cut cycle still in the pipeline when the core logic
enters reset. Nine symbols leave the block in every cycle of a burst
once it has started, so the sustained rate is nine symbols per cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``WRITE_ONU`` or ``CLEAR_ONU`` of ONU X before X's next entry is
       prefetched
     - the burst uses the written entry or the default
   * - the same, after the prefetch and before the burst starts
     - the staging registers are updated, and the burst uses the new entry
   * - the same, while a burst of X is live
     - the burst runs on with its own state and is not stored
   * - the same, while a store of X waits to be written
     - the store is cancelled
   * - two entries of ONU X back to back
     - the second burst keeps the live state when the first qualifies and
       was not marked, and loads the entry otherwise
   * - a ``WRITE_ONU`` while the SRAM is busy
     - ``cfg_ready`` falls until the SRAM is free, at most four cycles
   * - a ``BURST`` entry with L below 16, or finding 16 entries waiting
     - dropped on arrival
   * - an entry whose start lies before its reference time plus 16, before
       the end of the running burst, or before the time of the next word read
       plus 5, when it becomes the next entry (the Burst map and time section
       of the Witherod-BMRX specification)
     - dropped. Every entry that is kept starts at its start word with its
       own state, however many entries were dropped before it.
   * - a ``SET_TIME`` that brings the time of the next word read past the
       next entry's start
     - the entry is dropped in the next cycle, whether or not a word is
       read, and the entries behind it are checked against that time, one a
       cycle
   * - a word at the next entry's start, read before the entry is staged,
       after a ``SET_TIME`` that brought the time close to its start in the
       cycles after its check
     - the entry is dropped at that word, and the entry behind it is checked
       against that word's time
   * - a ``SET_TIME`` while the core reads that brings the next entry's
       start inside the running burst
     - the next burst starts at its start word, and the running burst ends
       there without its last word and without the cut cycle. Whether the
       running burst is stored is not defined.
   * - a ``BURST`` that arrives while the entries before it are being
       dropped
     - it is checked against the reference time of those drops, or against
       the time of the next word read once the last of them is dropped.
       Which one applies is free, and an entry sent by the integration notes'
       MAC rules is kept either way.
   * - a loss of alignment or a lane reset in a burst
     - the burst is cut (see above) and not stored
   * - a core reset in a packet
     - the packet is lost, and words are dropped up to the next word with
       ``cfg_first``
   * - a core reset that overlaps a lane reset or a loss of alignment in a
       burst
     - the burst is cut, and the cycle with ``dec_burst_end`` high and
       ``dec_valid`` low may or may not be sent

When a write and a burst boundary fall in the same few cycles, the write
takes effect for the burst if it completed 16 words before the burst's start,
and not at all for it if it completed after the start. In between the order is
free.

Resets
------

Each reset must be held low for at least 8 cycles of ``core_clk`` and of
every lane clock that it clears, with the clocks running. A port accepts
nothing while the logic behind it is in reset. ``cfg_ready`` comes from its
own flop and changes only just after a rising edge of ``core_clk``. It falls
at the third or fourth rising edge after ``rst_core_n`` falls, one cycle
before the core logic enters reset, and rises at the fourth or fifth rising
edge after ``rst_core_n`` rises (counted from the first edge at which the reset
synchronizer holds a sampled value, so a power-up from an unknown state is
exempt for two edges). A word transferred before ``cfg_ready`` falls may be
lost with the rest of its packet. A packet whose first word you send in the
first cycle with ``cfg_ready`` high is parsed in full. A lane writes no word
from the edge at which its reset or the core reset takes effect, and ignores
valid for 16 lane cycles after the reset ends. What each reset alone does is in the
specification's section on resets.
