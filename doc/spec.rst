Witherod-BMRX specification
===========================

Witherod-BMRX is the PAM4 burst-mode upstream receiver equalizer of one PON
port of a 25G-class OLT. It takes nine 6-bit ADC samples per core cycle on
three source-synchronous lanes, equalizes them with a Volterra kernel that a
delayed-LMS loop adapts, slices them into PAM4 symbols and hands the decisions
to the framer. Per-ONU state is kept in SRAM between bursts, so each burst of an
ONU starts from what its previous good burst learned.

The block is one flat level in ASAP7 at 1.3824 GHz (period 723.38 ps). This
document is the plan of record: function, number formats, timing of the loop,
clocks, resets, floorplan and budgets. The ports, packets and what you see at
them are in the interface specification (Witherod-BMRX interface). The
bit-exact reference model (``model/bmrx_model.py``) implements this document,
and where the two disagree the document is corrected first.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Lane capture (x3)
     - ``lane_capture``
     - 19-flop capture register at the pins, 8-entry FIFO of 18 data bits and
       a first-word flag, Gray write pointer, write-side arming
   * - Lane alignment
     - ``lane_align``
     - FIFO read side, pointer synchronizers, alignment state, FIFO output
       register (stage 0) and the signed word register (stage 1)
   * - Burst controller
     - ``burst_ctrl``
     - configuration parser and skid buffer, parameters, word time, 16-entry
       burst-map queue, ONU valid bits, staging and store registers, SRAM
       sequencing, word tags
   * - Preamble statistics
     - ``preamble_stats``
     - live 64-bin histogram, stored counts, level engine, slicer parameters
   * - Volterra equalizer (x9)
     - ``volterra_slice``
     - sample window, pair products, Booth recoding, partial products, output
       sum, coefficient copies, gradient products
   * - Slicer (x9)
     - ``slicer``
     - final add, decision, error, reliability
   * - Delayed-LMS hub
     - ``dlms_hub``
     - nine-input spine sum, coefficient accumulators with saturation, master
       load and store capture
   * - Output
     - ``decision_out``
     - east-edge output register

The wrappers are ``sram_256x64`` (around ``fakeram_256x64``), ``clock_gate``
(the ASAP7 ICG with test enable), ``sync_2ff`` and ``reset_sync``.

Sizing parameter
----------------

``KERNEL_SPAN`` (K) is the number of linear taps, one of them a precursor.
The kernel has K linear coefficients and K-1 second-order coefficients. K may
be set from 3 to 6, and every other size follows from it. The block is built
with K = 3. The first synthesis of the full RTL gave 87,700 cells at K = 3,
98,900 at 4 and 111,600 at 5, against about 82,000 placed cells in the plan,
so 3 is the value nearest the plan. The throughput is the same at every K,
and the model reaches no symbol error after convergence on the workload's
channel at K = 3.

Number formats
--------------

All values are two's complement unless stated. ``>>>`` is an arithmetic shift
right (floor), and ``satN(v)`` clamps ``v`` to the range of an N-bit signed
number.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Notes
   * - ADC code ``a``
     - 6-bit unsigned
     - as received
   * - Sample ``x``
     - 6-bit signed integer
     - ``x = a - 32``, the MSB of the code inverted
   * - Pair term ``p(i)``
     - 7-bit signed integer
     - ``p(i) = (x(i) * x(i-1)) >>> 5``, range -31 to 32
   * - Coefficient ``h_k``, ``q_k``
     - 16-bit signed, 14 fraction bits
     - 1.0 is ``0x4000``
   * - Accumulator
     - 24-bit signed, 22 fraction bits
     - coefficient is bits 23:8
   * - Output sum ``y``
     - 26-bit signed, 14 fraction bits
     - exact, never overflows
   * - Slicer values ``z``, ``m_i``, ``o``, ``t_i``, ``th_i``
     - signed, 4 fraction bits (Q4)
     - one sample step is 16
   * - Error ``e``
     - 9-bit signed, Q4
     - saturated
   * - Reliability
     - 4-bit unsigned
     - saturated at 15

Equalizer
---------

Samples are numbered along the aligned stream, so ``x(9n + j)`` is sample j
of word n. For output j of a word, ``x(j+1)`` is the precursor and ``x(j)`` the
cursor. The output sum is exact:

.. code-block:: text

   y_j = sum_{k=0}^{K-1} h_k * x(j+1-k)  +  sum_{k=0}^{K-2} q_k * p(j+1-k)

Output 8 of word n needs ``x(9n+9)``, which is sample 0 of word n+1. Output 0
needs samples 6 to 8 of word n-1 (K = 5). When no word is read in the cycle
after word n, ``x(9n+9)`` is taken as 0. On the first word after alignment is
gained, the samples of the previous word are taken as 0.

Slicer
------

The slicer works in Q4. The offset ``o`` is removed, the result is saturated,
and the decision ``d`` counts the thresholds that it reaches:

.. code-block:: text

   z   = sat12((y - (o << 10)) >>> 10)
   d   = (z >= th_0) + (z >= th_1) + (z >= th_2)          (0 to 3)
   e   = sat9(z - t_d)
   rel = min(15, min_i |z - th_i| >>> REL_SHIFT)

``d`` is the 2-bit symbol, 0 for the lowest level. The reliability is the
distance to the nearest threshold, in steps of ``2^REL_SHIFT / 16`` sample.

Delayed-LMS update
------------------

Each coefficient has a regressor per output: ``x(j+1-k)`` for ``h_k`` and
``p(j+1-k)`` for ``q_k``. With the step shift ``s`` of the word, the gradient
and the update are:

.. code-block:: text

   g_c  = sum_{j=0}^{8} (((e_j * r_{j,c}) << 2) >>> s)
   acc_c <- sat24(acc_c - g_c)

Each product is scaled by four and shifted before the sum. The scaled
product lies from -32768 to +32768, and +32768 arises only for a sample
regressor (``e = -256``, ``x = -32``), so a 16-bit slot can carry it when the
hub reads 0x8000 of a sample slot as +32768. With
``s = 0`` the step is 2^-16 of a coefficient per unit of error times
regressor, which a cold start on the test channels needs to converge within
about 200 words (the model's convergence runs at scales of 1, 4, 8 and 16 gave
about 1,000, 200, 200 and 200 words). ``s`` is ``STEP_PREAMBLE`` for words of
the preamble and ``STEP_TRACK`` after it. A clamp in ``sat24`` sets the burst's
saturation flag. Only words of a burst make an update, and in release 2.2 a
burst can hold its kernel after its preamble (Track hold, below). Loading a
coefficient sets ``acc = coefficient << 8``.

Loop delay
~~~~~~~~~~

Word n moves through one stage each cycle. The stage-c register of word n is
written at the end of cycle n + c, with cycle n the one in which word n enters
the FIFO output register (stage 0).

.. list-table::
   :header-rows: 1

   * - Stage
     - Register written at its end
   * - 0
     - FIFO output register (``lane_align``)
   * - 1
     - word n with the previous word's tail, samples made signed (``lane_align``)
   * - 2
     - slice window, pair products and Booth recoding, one copy per slice;
       sample 0 of word n+1 comes from the stage-0 register
   * - 3
     - partial products and first half of the reduction, from the coefficient
       copies
   * - 4
     - output sum in carry-save form, with the offset folded in
   * - 5
     - final add, decision, error and reliability (``slicer``)
   * - 6
     - per-slice gradient products, shifted by ``s``
   * - 7
     - nine-input spine sum in carry-save form, at the hub
   * - 8
     - accumulate with saturation (one cycle)
   * - 9
     - coefficient copies in the slices (broadcast register)

The error of word n reaches the slice copies at the end of cycle n + 9, within
the bound of 10 cycles from the FIFO output. The copies of cycle n + 9 are
first read by the word that computes stage 3 in cycle n + 10, which is word
n + 7. The model states this as ``LOOP_CYCLES = 9`` (checked against the bound
of 10) and ``LOOP_WORDS = LOOP_CYCLES - 2 = 7``:

   Word m of a burst uses the burst's initial coefficients plus the updates of
   the words n of the same burst with ``n <= m - 7``.

Track hold
~~~~~~~~~~

Release 2.2 adds the parameter ``TRACK_HOLD`` (number 5, 1 bit, reset value
0), which a burst takes at its word 0 with the other five. When a burst's value
is 1, its words from word P on make no update of the kernel. Its accumulators
keep what the preamble left, and no clamp of those words can set the
saturation flag. With a P of 0 the hold starts at word 0, and the burst runs
on its initial kernel throughout. For a held burst the rule above becomes:

   Word m of a held burst uses the burst's initial coefficients plus the
   updates of its words n with ``n <= m - 7`` and ``n < P``.

Decision-directed tracking can walk off on an ONU whose channel gives long
runs of errors after its preamble. A held burst runs on the kernel that its
preamble learned instead, which also lets test compare its decisions with the
stored snapshot.

Only the kernel's updates change. The decisions and the reliabilities are
computed as in release 2.1 from the kernel in force, and so are the
histogram, the level engine and the store decision. With ``TRACK_HOLD`` at 0
the block is release 2.1 exactly. Release 2.1 knows parameters 0 to 4 only
and drops a ``SET_PARAM`` of number 5 whole, as it drops any unknown number.

The burst controller keeps a set register and a burst copy of the parameter.
The copy is taken at the swap like the other burst copies, and has no reset,
since every swap writes it before a word of its burst reaches the hub. The
gate sits at the hub's entry. The hub's stage 2 burst-word tag takes
``tag_burst_word & ~(track_hold & ~tag_preamble)``, so a held word after the
preamble passes the hub as a word outside a burst. The slices still compute
its gradients, and the hub drops them.

Burst map and time
------------------

The word time is a 32-bit count that advances by one with every word that the
aligned core reads, and holds while the core is unaligned. A ``SET_TIME``
packet sets the time of the next word read. A burst-map entry gives the ONU,
the start time S and the length L in words. The word whose time is S is word 0
of the burst, and the burst ends with word L - 1. Words outside a burst are
read and discarded, and the loop holds between bursts.

The first ``PREAMBLE_WORDS`` (P) words of a burst are its preamble. In the
preamble the histogram counts the raw samples, the level engine refines the
level means, and the loop adapts with ``STEP_PREAMBLE``. From word P on, the
means, offset and thresholds are frozen and the loop continues with
``STEP_TRACK``, or in release 2.2 holds its kernel if the burst's
``TRACK_HOLD`` is 1. The error is always decision-directed, against the
target of the decided level. Each burst takes the parameters in force at its
word 0, five in release 2.1 and six in release 2.2, and its store decision
uses its own ``MIN_LEVEL_COUNT``.

Times compare in serial-number order. A time S lies before a time T when
(S - T) mod 2^32 is 2^31 or more, and S is at or past T otherwise. Every
compare of a start with the word time or with the end of the running burst
takes this order, so the burst map works across the wrap of the word time.

Entries are taken in the order they arrive. The entry that follows the
running burst is the next entry. When an entry becomes the next entry, it is
checked and dropped if its start lies before R + 16 (``MIN_LEAD``), before
the end of the running burst, which is that burst's start plus its length,
or before T + 5 (``STAGE_LEAD``), where T is the time of the next word read
in the cycle of the check. R is the reference time of the check:

.. list-table::
   :header-rows: 1

   * - The entry becomes the next entry
     - R
   * - on arrival, with no entry waiting
     - the word time as it stands on arrival, the time of the next word read
       unless a ``SET_TIME`` follows
   * - at the start of a burst
     - the time of that burst's word 0
   * - after a late drop of the entry before it
     - the time of the next word read when that entry was dropped
   * - after any other drop of the entry before it
     - the R of that entry's check

So an entry that starts right after a burst of 16 words is kept, and so is
every entry that the MAC sends by the integration notes' rules. An entry with
L below 16 (``MIN_BURST``) is dropped on arrival, as is an entry that finds
16 entries waiting, the next entry included. A dropped entry produces no
output.

The check takes one entry a cycle, and a chain of drops holds R. A kept
entry's snapshot is staged at most five cycles after its check, one of them
lost to a waiting write, so ``STAGE_LEAD`` keeps only entries that are
staged before their start word, and every kept entry starts with its own
state, however many entries were dropped before it. The bound can drop an
entry only behind a chain of eleven or more drops while words are read.
Entries that overlap make such a chain at a burst's start, and so does a
``SET_TIME`` while the core reads.

The next entry is also dropped late, once the time of the next word read
lies past its start, whether or not a word is read. That happens after a
``SET_TIME`` that passes it, and the entries behind it are then checked one a
cycle from the cycle after the ``SET_TIME``. Since the MAC sends
``SET_TIME`` only while valid is low, and the core reads the first word of
the next segment only once every lane holds two of its words behind the
pointer synchronizers, at most eleven words are read before the last check
of such a chain, so the entry behind it still has its five words, and the
bound drops no entry that the MAC sends by its rules. A
word at the start of a next entry that is not yet staged drops it too,
which only a ``SET_TIME`` that brings the time within five words of the
start of an entry checked in the cycles before can cause.

Statistics
----------

Histogram
~~~~~~~~~

The live histogram has 64 bins of 16-bit counts (saturating), one for each
ADC code. Each preamble word adds its nine raw codes. Beside it the stored
counts ``old_b`` (8 bits) of the ONU are held, loaded with the snapshot. The
engine weighs bin b with ``w_b = live_b + old_b``.

Level engine
~~~~~~~~~~~~

The engine runs passes in the preamble. Pass k (k = 1, 2, ...) starts at word
index ``i0 = 16k`` and runs only if ``i0 + 16 <= P``. It reads the bins in four
groups of 16 (bins 16c to 16c+15 in group c), and group c is read with the
counts of all preamble words of index below ``i0 + c``. The region of bin b,
with ``v_b = 16 * (b - 32)``, is the number of boundaries
``R_i = (m_{i-1} + m_i) >>> 1`` (i = 1, 2, 3) with ``v_b >= R_i``, using the
means in force. For each region i the pass sums:

.. code-block:: text

   W_i = sum w_b        S_i = sum w_b * (b - 32)        L_i = sum live_b

and then computes the new values. A region with ``W_i = 0`` keeps its mean.
Division truncates toward zero.

.. code-block:: text

   m_i  = sign(S_i) * ((|S_i| * 16) div W_i)
   o    = (m_0 + m_1 + m_2 + m_3) >>> 2
   t_i  = sat10(m_i - o)
   th_i = (t_i + t_{i+1}) >>> 1                             (i = 0, 1, 2)

The new set applies from word ``i0 + 16`` on, both to the slicer and to the
regions of the next pass. ``L_i`` of the last pass is kept for the store
decision.

Because a bin's region counts the boundaries at or below it, the regions are
the runs of bins between the sorted boundaries, whatever the order of the
means, and a tie gives an empty region. The engine sorts the three boundary
bins and marks each bin of a group by the run it lies in.

Point of use
~~~~~~~~~~~~

Every word uses the state of its own burst and its own word index at every
stage: the coefficients at stage 3, the offset at stage 4, and the targets,
thresholds and shifts at stages 5 and 6. So at a boundary with no gap, the last
words of one burst are sliced with that burst's values while the first words
of the next already use the new kernel.

Per-ONU state
-------------

Snapshot
~~~~~~~~

The snapshot is 256 bits in four macros (``u_snap0`` holds bits 63:0, up to
``u_snap3`` for bits 255:192).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``16k+15 : 16k`` (k = 0 to 5)
     - ``h_k``, slots K to 5 ignored on a write and stored as zero
   * - ``16(6+k)+15 : 16(6+k)`` (k = 0 to 4)
     - ``q_k``, slots K-1 to 4 ignored on a write and stored as zero
   * - 185:176, 195:186, 205:196, 215:206
     - level means ``m_0`` to ``m_3`` (10-bit Q4)
   * - 225:216
     - offset ``o`` (10-bit Q4)
   * - 235:226, 245:236, 255:246
     - thresholds ``th_0`` to ``th_2`` (10-bit Q4)

The targets are not stored. After a load they are ``t_i = sat10(m_i - o)``.
An ONU whose valid bit is clear uses the default snapshot: ``h_1 = 0x4000``,
every other coefficient zero, means -288, -96, 96 and 288, offset 0,
thresholds -192, 0 and 192, and stored counts of zero.

Histogram record
~~~~~~~~~~~~~~~~

The record is 64 stored counts of 8 bits, bin b in bits ``8b+7 : 8b``, in
eight macros (``u_hist0`` holds bins 0 to 7). A store keeps three quarters of
the history and writes, for every bin:

.. code-block:: text

   new_b = min(255, ((3 * old_b) >> 2) + (live_b >> 2))

The product ``3 * old_b`` is 10 bits wide and is taken before the shift.
``live_b >> 2`` saturates at 255, and the sum before the outer ``min`` is 9
bits wide, at most 446. With no live counts, stored counts of 1, 2, 3 and 255
become 0, 1, 2 and 191.

This is the rule of release 1.2, the engineering change on release 1.1.
Release 1.1 keeps half of the history at each store:

.. code-block:: text

   new_b = min(255, (old_b >> 1) + (live_b >> 2))

Burst boundary
~~~~~~~~~~~~~~

The next entry's snapshot and record are prefetched into staging registers
while the running burst goes on. When the next burst starts (word N), in one
cycle, the state of the live burst (master coefficients, means, offset,
thresholds, stored and live counts, flags) moves into the store register and
the staging registers move into the loop and the statistics. The live state
is instead kept, and the staging discarded, when the new burst is of the same
ONU and the ending burst qualifies for storage and has not been marked by a
configuration write. A kept burst is still stored like any other. Its
accumulators keep all 24 bits, its stored counts become the record that the
store writes (``new_b``), and its live counts restart at zero, exactly as if
the store had been written and read back. A kept burst also drops the ending
burst's gradients in flight, so its accumulators hold the updates of words
n <= N - 8 at all 24 bits.

The statistics hold the record that the store writes in their record staging
register, which is free from the start until the next prefetch lands. The
store is written two cycles after the start, and a write or clear of the next
ONU in the cycle between is held off there, since the prefetch that follows
refills the staging anyway.

Gradients of the old burst that have not reached the accumulators when the
new master is loaded are dropped. The stored coefficients therefore hold the
updates of the old burst's words n with ``n <= N - 8``, and of a held burst
only those with ``n < P`` among them. A burst's state is stored only when the
next burst starts.

A burst qualifies for storage when all of these hold:

- alignment held from its first word to its last,
- its length L is greater than P, it reached word P, and at least one
  engine pass ran,
- ``L_i >= MIN_LEVEL_COUNT`` for all four regions in the last pass,
- no accumulator clamped while the burst was live,
- no configuration write or clear named its ONU while it was live.

A qualifying burst's store is written during the next burst, ahead of the
next prefetch, and sets the ONU's valid bit. Otherwise the ONU's entry and
valid bit stay as they were.

A held burst of release 2.2 qualifies by the same rules. Only its preamble
words can set its saturation flag, and its store writes the held kernel.

Configuration against bursts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration write or clear of ONU X wins over every burst of X:

- it marks the live burst of X, if there is one, so that it is not stored,
- it cancels a store of X that is waiting,
- it updates the staging registers if X is staged, and a prefetch of X that
  is issued later reads the new entry.

Every burst of X that starts after the write has completed uses the written
entry, or the default for a clear.

Lane capture and alignment
--------------------------

Each lane's pins are captured on its own clock. After the lane's reset ends,
the write side ignores valid for 16 lane cycles (``LANE_IGNORE``). It then
waits until valid is sampled low, and writes from the next rise of valid on.
The first word written after each rise carries the first-word flag. Words are
written while valid is high.

The core compares each synchronized write pointer with its read pointer
(``fill``, 0 to 8). While unaligned it discards every unflagged head word,
and the head word of every lane whose synchronized write pointer has not
moved for 4 cycles (``LANE_STILL``). It starts reading when the heads of all three lanes are flagged and every fill
is at least 2, so each lane keeps one word of reserve against the
synchronizer's sampling uncertainty. A lane whose fill reaches 7 while the
core waits discards its flagged head. Once aligned, the core reads one word
from every lane each cycle. It loses alignment when a lane is empty at a read
(underflow), when a fill exceeds 7 (overflow), when the three heads read
together do not agree on the flag, or when any reset is asserted. While
unaligned, no words are read, ``dec_valid`` stays low, a burst in progress is
cut and not stored, and the core realigns at the next rise of valid that all
three lanes see after the ignore period.

A segment that ends before the core aligned on it, because valid fell too
soon or a lane reset cut it, is lost. Its words stay in the FIFOs with no
rise behind them, and the ``LANE_STILL`` rule discards them within 15 cycles
of its last word, inside the 24 lane cycles of low valid between segments,
so they are never aligned with a later segment.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``core_clk``
     - 723.38 ps (func), 10 ns (shift)
     - all core logic and the SRAMs
   * - ``lane0_clk`` to ``lane2_clk``
     - 723.38 ps (func), 10 ns (shift)
     - the lane's capture register, FIFO storage, write pointer and reset
       synchronizer

The four clocks are mutually asynchronous in both modes. Uncertainty is 22 ps
for setup and 8 ps for hold, with 5% on-chip variation on cells and nets.

The lane clocks have ``core_clk``'s frequency, as the deserializer forwards
them, and only their phases are unknown. The lane FIFOs do no rate matching.
The lane clocks must have ``core_clk``'s frequency exactly. A lasting offset
moves a lane's fill for as long as valid stays high, and an overflow can
overwrite unread words before the core sees it, so no offset is allowed.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
     - Bound
   * - Gray write pointer (4 bits)
     - ``core_clk``
     - ``sync_2ff``
     - ``set_max_delay -ignore_clock_latency`` of one period
   * - FIFO words
     - ``core_clk``
     - qualified by the synchronized pointer
     - the same
   * - Resets
     - each domain
     - ``reset_sync``, both edges
     - ``set_max_delay -ignore_clock_latency`` of one period

Gray coding holds the pointer bus to one changing bit per lane cycle, so a
bound of one core period keeps the bits' skew below one sampling window.

Resets
------

All four resets are active low, and the chip may assert and release them at
any time, asynchronously to every clock. Inside the block each reset is taken
by a two-flop ``reset_sync`` in every domain that it clears, for its
assertion as well as its release, so that logic which keeps running sees
every reset change at an edge of its own clock. The ``reset_sync`` flops take
the reset as data and have no asynchronous clear. No other flop sees a reset
port. Every other flop that has a reset resets synchronously. Flops behind a
clock gate hold data that is loaded before use and have no reset, except the
histogram bins, whose gate opens while the core is in reset. The clocks must
run while a reset is asserted, so after a relock or at power-up a reset must be
held for its minimum length of running clock edges.

The core reset passes a third flop before it reaches the core logic. The
``cfg_ready`` flop is cleared while the second or the third stage is asserted,
so ``cfg_ready`` falls one cycle before the core logic enters reset, and the MAC sees it change only just
after a rising edge of ``core_clk``. On release the core logic starts and
``cfg_ready`` rises at the same edge, two cycles after the second stage
releases.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` edge after the one at which the first stage takes the
       asserted level
     - Event
   * - 1
     - the second stage asserts; ``cfg_ready`` is cleared at the next edge
   * - 2
     - ``cfg_ready`` is low; the third stage asserts the core reset
   * - 3
     - the core logic takes its reset values

A word that the MAC transfers up to edge 2 belongs to the state that the
reset clears and is lost. No word is transferred from edge 3 on until the
reset has ended, because ``cfg_ready`` is low. After the release the first
stage takes the released level at some edge r, the core logic runs from edge
r + 3, and ``cfg_ready`` is high from edge r + 3, so the first word can be
transferred at edge r + 4.

Each lane reset goes through a ``reset_sync`` in its lane clock, which clears
the lane's write side, and one in ``core_clk``, which clears the lane's read
pointer and pointer synchronizer in ``lane_align``. The core reset also has a
``reset_sync`` in every lane clock, and a lane's write side is cleared while
either its own reset or the core reset is asserted. So after any reset every
lane waits for valid low and a rise, and a rise of valid during a core reset
is never written. The lane writes no word
at the edge at which its own reset is first applied, or later, until the
ignore period has passed. The core side stops reading before it can see the
lane's pointer return to zero: it reads nothing from the cycle after its own
second stage asserts, at most three core cycles after the reset port falls,
while a zeroed write pointer needs at least two lane cycles and three core
cycles to reach the read decision. Between two clocks of the same nominal
period this leaves at least one cycle of margin.

Minimum length
~~~~~~~~~~~~~~

Each reset must be held low for at least 8 cycles of every clock that it
clears: ``rst_core_n`` for 8 cycles of ``core_clk`` and of every lane clock,
since it also clears the lanes' write sides, and ``rst_laneN_n`` for 8 cycles
of ``laneN_clk`` and 8 of ``core_clk``. The synchronizer may lose one
sample to metastability at each edge of the reset, so an internal reset lasts
between L - 1 and L + 1 cycles for a port pulse of L cycles. The length
covers these needs with margin:

.. list-table::
   :header-rows: 1

   * - Need
     - Cycles of the port pulse
   * - the first stage takes the asserted level at a clean sample
     - 2
   * - ``cfg_ready`` falls a cycle ahead, and the core logic is reset for at
       least one edge
     - 3
   * - lane N's zeroed write pointer reaches the core side's synchronizer
       before the core side releases it (at most 4 lane cycles against at
       least L + 1 core cycles)
     - 4

.. list-table::
   :header-rows: 1

   * - Reset
     - What a reset of this domain alone does
   * - ``rst_core_n``
     - ``cfg_ready`` falls one cycle ahead of the core logic. The parser, the
       queue, the parameters, the word time, the ONU valid bits and all core
       state are cleared, and so is every lane's write side. The read pointers take the synchronized write
       pointers for four cycles after the reset, so every FIFO reads empty,
       and the core is unaligned. A packet cut by the reset is lost, and the
       parser then waits for a word with ``cfg_first``, so a packet that the
       MAC begins after the reset is parsed in full. SRAM contents are kept
       but unused until stored or written, since every valid bit is clear.
   * - ``rst_laneN_n``
     - Lane N's write side and its read side in the core are cleared, and the
       core is unaligned. The other lanes and the core state are kept. A burst
       in progress is cut. Lane N ignores valid for ``LANE_IGNORE`` cycles
       after its reset, then waits for valid low and a rise.

Floorplan
---------

The outline is a rectangle of about 3:2, long side east-west. The planning
figures are about 16,000 um2 of cells and 8,430 um2 of macros at 62%
utilization (cells and macros over core), which gives a core of about 245 by
163 um. The outline is measured after the first synthesis and fixed at RTL
freeze. The 12 macros (16.72 by 42 um) stand in one row along the north edge,
upright (R0 or MY), in six mirrored pairs whose pin edges face a 6 um
channel. The row is 12 x 16.72 + 6 x 6 = 236.6 um wide. From west to east the
pairs are histogram 0-1, 2-3, 4-5, 6-7, then snapshot 0-1 and 2-3. If the
measured core is narrower than the row plus 8 um, the snapshot pairs stack at
the east end instead.

The first synthesis at K = 3 measured 11,995 um2 of cells and 8,427 um2 of
macros, which at 62% and 3:2 gives a core of 222.264 by 148.230 um. That is
narrower than the row plus 8 um (244.64 um), so the two-tier variant is
built: the four histogram pairs stand along the north edge from the west,
snapshot pair 0-1 stands at the north end of the east edge, and snapshot pair
2-3 stands directly below it. ``burst_ctrl`` sits west of the snapshot pairs,
and the ``dec_*`` pins and ``decision_out`` stand south of them on the east
edge.

The lane captures stand at the west edge below the macro row, lane 0
northmost, each around its clock pin. ``lane_align`` is east of them,
``preamble_stats`` under the histogram macros, ``burst_ctrl`` under the
snapshot macros, the nine slices in a 3 by 3 array in the center and south
with ``dlms_hub`` at the center, and ``decision_out`` in a column at the east
edge. The southwest corner below lane 2 is left free for the core clock
trunk.

Clock tree
----------

``core_clk`` enters at the southwest corner. A trunk runs east and north to a
root at the hub, clear of the lane capture strip. The tree reaches the slices,
the statistics, the controller and the SRAM clock pins, which hang on the
register tree. The estimate at SS is 70 ps of trunk, 200 ps of tree and 30 ps
for one clock-gate level, 300 ps against the 380 ps limit, with skew at most
60 ps.

Each SRAM's clock passes its own ``clock_gate`` (``u_snapN.u_clock_gate`` and
``u_histN.u_clock_gate``). The gate takes its clock from the net one level
above the branch of the nearest ungated leaf, and stands below the macro
band, since the band and its channels hold no rows. A leaf buffer of its own
after the gate drives the way to the macro pin at the north end of the macro,
which the gate alone could not do within the macro's 227 ps transition
limit. Gate and buffer are SLVT. The gate, the buffer and that wire take
about one tree level more than a register's leaf, so the macro pins arrive
within the registers' spread, and the insertion and skew limits count them
among the core sinks.
The gate's enable is the flop that drives ``ce_in`` of all 12 macros. The gate
latches its enable while the clock is low, so the macro sees an edge exactly
in the cycles in which ``ce_in`` is high. An enable one stage earlier would
open the gate one edge before the access and lose it. The macro inputs have
no hold stage of their own. Their write data changes only at the swap and on
configuration words, and on the workload all data and address pins of the 12
macros together draw under 0.01 mW. The ``dec_*`` and ``cfg_ready`` flops are clocked from an early
branch, ahead of every clock gate. Each lane clock has its own small tree inside its capture region, with
at most 60 ps of skew over the lane's 19 capture flops.

Lane pin window
~~~~~~~~~~~~~~~

Lane data is valid from 200 ps before to 180 ps after each rising lane-clock
edge at the pins. With the lane clock's insertion ``I`` and the pin-to-flop
data delay ``D``, the capture flop's setup slack is ``200 - (I - D) - setup``
and its hold slack ``180 + (I - D) - hold``, less the uncertainty. So the
capture holds while ``I - D`` lies between about -150 and +140 ps at both
corners.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, because the
framer and the MAC sit on the chip's balanced tree.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
     - Left inside the block (func)
   * - ``cfg_*`` inputs
     - 390 ps
     - 333 ps less uncertainty to the first flop
   * - ``cfg_ready``
     - 390 ps
     - 333 ps from the flop
   * - ``dec_*`` outputs
     - 290 ps
     - 433 ps from the flop
   * - lane inputs
     - window of -200 to +180 ps at the pin
     - see above

Power grid
----------

M1 and M2 carry the followpin rails, M5 and M6 the stock-pitch straps, sparse
M7 straps join M6 to M8, and M8 and M9 are the block's own straps, with the
block pins on M9. Signals use M1 to M7. The static IR drop must stay within 3%
of the supply per rail (21 mV at 0.7 V), with 3 mW per SRAM macro added to the
workload's power.

The straps were sized with a simple resistive model. Each strap draws its
share of a uniform current density and is fed where it crosses the straps of
the layer above, so its worst drop is i R' L\ :sup:`2` / 8, where i is the
current per micron of strap (the density times the strap pitch of its net), R'
its resistance per micron and L the spacing of the straps that feed it. Each
via array carries the current of one crossing. M9 is taken as ideal, because
the block is fed at its M9 pins. Wire resistance is that of the ASAP7
platform's OpenRCX extraction rules at minimum width (0.34 to 0.56 ohm per
square), and via resistance is the per-cut value of the platform's layer RC
settings (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7, 6.3 for
V8).

The power comes from the release sign-off run (run record "Sign-off of the ECO
layout"), which measured 128.96 mW on the workload, 82.2 mW of it in the
macros. With 3 mW added for each of the 12 SRAMs, 165 mW flow through each
rail, or 236 mA at 0.7 V. That run's power check already adds the 3 mW per
macro, so this total counts 36 mW twice and errs high. Spread over the areas,
the logic draws 2.7 uA per um\ :sup:`2` (46.8 mW over 24,519 um\ :sup:`2`)
and the SRAM band 20.0 uA per um\ :sup:`2` (118.2 mW over 8,427
um\ :sup:`2`). In the band the SRAM's M4 stripes take the place of the
followpin rails.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of one net (um)
     - Fed every (um)
     - Drop over logic (mV)
     - Drop over SRAMs (mV)
   * - M1 and M2 rails, or SRAM M4 stripes
     - 0.018 each, or 0.096
     - 0.54, or 0.768
     - 5.4
     - 0.1
     - 0.3
   * - M5
     - 0.12
     - 5.4
     - 5.4
     - 0.2
     - 1.5
   * - M6
     - 0.288
     - 5.4
     - 21.6
     - 1.1
     - 8.3
   * - M7
     - 0.544
     - 21.6
     - 16.2
     - 1.4
     - 10.5
   * - M8
     - 1.6
     - 16.2
     - 10.8
     - 0.1
     - 1.0
   * - M9
     - 1.6
     - 10.8
     - pins
     - 0
     - 0
   * - vias V2 to V8
     -
     -
     -
     - 1.1
     - 7.6
   * - total
     -
     -
     -
     - 4.1 (0.6%)
     - 29.2 (4.2%)

The wide M8 and M9 straps add almost nothing, and the M6 and M7 spans, 21.6
and 16.2 um between feeds, give two thirds of the drop. Over the logic the
model leaves most of the budget. Over the SRAM band it exceeds 21 mV with the
36 mW counted twice, and reaches 20.3 mV (2.9%) on the power check's own
82.2 mW. The same sign-off run measured 1.74% (12.2 mV) on VDD, at a clock
buffer near the south edge, and 1.64% (11.5 mV) on VSS, at ``u_hist3``. The
model sums the worst drop of each layer as if they fell on one point, which
they do not, so it reads high over the SRAMs. It leaves out the load of single
cells on the followpin rails (a clock buffer draws far more than the average),
the last span at the core edge, which is fed from one side only and drops four
times as much, uneven activity, and dynamic drop, so it reads low over the
logic.

Workload power
--------------

Power is judged on the workload run at TT with the sign-off's extraction,
with 3 mW added for each SRAM macro as the limits require. Release 2.0 must
meet these goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
   * - Workload power ``power_mw``
     - at most 85.0 mW
   * - Macro power ``macro_power_mw``, the 36 mW added included
     - at most 38.0 mW
   * - The rest, ``power_mw - macro_power_mw``
     - at most 47.0 mW

Release 1.2 drew 129.2 mW, 82.2 mW of it in the macros: 36 mW added, 1.55 mW
of leakage and 44.6 mW of clock pin energy, since the macro's view charges
1.345 pJ on every clock edge whatever ``ce_in`` holds. On the workload each
macro is accessed in 0.075% of the cycles. With its clock gated by the flop
that drives ``ce_in``, a macro's clock pin energy falls to about 0.003 mW, so
the macros draw about 37.6 mW, and 38.0 mW leaves 0.4 mW for edges beyond the
accesses. The rest is bound at release 1.2's 46.98 mW, rounded up. The gated
leaf buffers of the macro clocks save about 0.3 mW of it. A block that is
placed and repaired anew moves by as much, so three register banks of the
burst controller that load rarely (the burst map queue, the snapshot write
buffer and the entry valid bits) are gated too, which saves about 2 mW more.
The bound on the total is the sum of the two. The saving rests on the macro's Liberty view, so for a real
memory it is an estimate. The run record "Power recovery" gives the figures
behind each step and the energy of one access, with which you can scale the
macro power to another access rate.

Test
----

Every flop except the reset synchronizers and the two stages of each
``sync_2ff`` becomes a scan flop. There are 11 chains, ``scan_in[c]`` to
``scan_out[c]``: chains 0 to 7 in ``core_clk`` and chain 8 + N in lane N's
domain. No chain crosses a domain or ends on a synchronizer stage. They are
stitched by location after the first global placement. ``scan_en`` drives
every scan enable and the test enable of every ``clock_gate``. Clock gates
cover the slices and the hub between bursts, the histogram bins outside the
preamble, the staging and store registers, the burst map queue, the
snapshot write buffer and the entry valid bits of the burst controller, and
each SRAM's clock outside its accesses. In shift mode ``scan_en`` opens every gate, so the SRAMs see every
shift edge as they did before their clocks were gated.

Release 2.2 built the set register and the burst copy of ``TRACK_HOLD`` from
spare flops on no chain. From release 2.3 on they are RTL registers, and
scan takes them like every other flop.

Unit boundaries
---------------

The units meet at the stages of the loop table. A value that a unit reads
"at stage s" is the one that it uses in the cycle in which a word's stage-s
register is computed, and the unit that drives it presents the value for that
word in that cycle.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Stage and meaning
   * - word window (14 signed samples: 5 of the previous word, then 9)
     - ``lane_align``
     - slices
     - stage 1 register
   * - precursor (sample 0 of the stage-0 word, 0 if none)
     - ``lane_align``
     - slice 8
     - stage 0 register
   * - word read, aligned, alignment lost
     - ``lane_align``
     - ``burst_ctrl``
     - stage 0
   * - tags: burst word, first, last, preamble, index, burst parity, ONU,
       cut marker
     - ``burst_ctrl``
     - slices, hub, statistics, output
     - stage 1 register; each unit delays what it needs
   * - master swap (load or keep), new coefficients, new parity
     - ``burst_ctrl``
     - hub
     - in the cycle that writes word N's stage 1 (cycle N+1), so the new
       master is written at its end
   * - master coefficients
     - hub
     - slices
     - written into the copies every enabled cycle
   * - offset
     - statistics
     - slices
     - at stage 4
   * - targets and thresholds
     - statistics
     - slicers
     - at stage 5
   * - ``REL_SHIFT``, ``STEP_PREAMBLE``, ``STEP_TRACK``
     - ``burst_ctrl``
     - slicers, slices
     - parameters, static within a burst
   * - ``TRACK_HOLD`` (release 2.2)
     - ``burst_ctrl``
     - hub
     - burst copy, written with the swap in cycle N+1, so word N's stage 2
       tag is the first that it gates
   * - gradient products (one per coefficient slot)
     - slices
     - hub
     - stage 6 register
   * - decisions and reliabilities
     - slicers
     - ``decision_out``
     - stage 5 register; the east-edge register is stage 6
   * - saturation flag, master for the store
     - hub
     - ``burst_ctrl``
     - read in cycle N+1, with the swap
   * - staged statistics (means, offset, thresholds, stored counts)
     - ``burst_ctrl``
     - statistics
     - loaded with the swap, so word N uses them at stages 4 and 5
   * - level counts, pass done, live and stored counts for the store
     - statistics
     - ``burst_ctrl``
     - read in cycle N+1, with the swap

RTL freeze
----------

The RTL is frozen at commit 8297856 with KERNEL_SPAN 3. Its synthesis has
87,730 cells and 11,995 um2 of cell area, beside 8,427 um2 of macros. At
62% starting utilization and 3:2 this gives a core of 222.264 by 148.230 um
(32,946 um2) and a die of 226.584 by 152.550 um (34,565 um2), long side
east-west. A change to the RTL after the freeze needs a reason from a
report, a review or a failing test.

Two changes came after the freeze. Review cases S5 and S6 added ``cfg_first``
and synchronized every reset on both edges, with the third core reset stage
and ``cfg_ready`` from its own flop. The first whole sign-off of that RTL then
missed setup by 3.3 ps from ``cfg_valid`` to the skid entry's enables, so the
skid entry now loads in every cycle in which it is empty. Synthesis gives
90,279 cells after both, and the outline stands.
