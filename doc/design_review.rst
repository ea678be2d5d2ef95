Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below is a case that failed on the
plan as it stood, with the fix that the specification now carries and the
test or run that covers it. Findings R1 to R11 came from the first review,
and S1 to S6 from a second reading of the plan. S5 and S6 changed the reset
scheme and the configuration interface after the RTL freeze, and the changed
specification was worked through case by case before the RTL changed. The testbench runs are named
as in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The loop bound was counted to the accumulators, but the multipliers
       read the slice copies, which were written at cycle 10. The stage kept
       spare for placement would have made it 11.
     - medium
     - The bound is counted to the slice copies. The spine sum is one
       carry-save stage and the accumulate starts from carry-save, so the
       copies are written at cycle 9 with one spare stage.
     - ``LOOP_CYCLES`` checked against 10 in the model; every run compares
       every output word bit-exactly, so a stage added to the RTL alone fails
   * - R2
     - Output 8 needs sample 0 of the next word as its precursor, which is
       not in the word register of stage 1.
     - medium
     - The stage-2 window takes that sample from the stage-0 register.
     - ``back_to_back`` (ONU with a strong precursor), bit-exact at output 8
   * - R3
     - Multiply and reduction in one cycle took 630 to 730 ps at SS against
       723 ps.
     - medium
     - Booth recoding in stage 2, reduction over stages 3 and 4, final add in
       stage 5 with the slicer.
     - placed timing at SS with scan, clock gates, OCV and uncertainty
       (runs table)
   * - R4
     - Storing one burst before loading the next on single-port SRAMs left
       about 13 dead words between bursts.
     - medium
     - Prefetch into staging during the burst, swap in one cycle at the
       boundary, burst parity on gradients in flight, keep live state for the
       same ONU.
     - ``back_to_back`` (zero gap, two ONUs and one ONU)
   * - R5
     - The 290 ps east budget was taken to cap core insertion, and the
       insertion estimate had no clock-gate level.
     - medium
     - Port budgets count from the mean clock arrival, so insertion cancels.
       Port flops are clocked ahead of every clock gate, and the estimate
       counts one gate level (300 ps).
     - sign-off timing (ports and clocks) in both modes, and the insertion
       and skew report
   * - R6
     - The macro row with 8 um channels was 248.6 um wide in a 245 um core.
     - medium
     - 6 um channels (236.6 um row), and a two-tier variant decided at the
       first floorplan if the core is narrower.
     - floorplan check in CI, global route with no overflow
   * - R7
     - A lane reset alone jumped that lane's Gray pointer by several bits into
       running synchronizers, and a core reset alone lost the read-to-write
       distance.
     - high
     - Each lane reset also holds the lane's read side through a core-side
       synchronizer, the write side ignores valid after a reset, a core reset
       sets the read pointers to the write pointers, and alignment is by the
       first-word flag.
     - ``resets`` (each reset alone in mid-traffic, at several sub-cycle
       offsets)
   * - R8
     - Alignment by FIFO entry could not be regained after a reset in
       mid-traffic, because reset release reaches each lane at another word.
     - high
     - First-word flag on the first word after a rise of valid, realignment at
       the next common rise, no decisions or store while unaligned, and an
       integration rule for the deserializer.
     - ``resets`` (all resets together at minimum length), ``saturation``
       (burst cut by a lost lane), ``phases``
   * - R9
     - ``cfg_ready`` from a synchronously reset flop was still high at the
       first edge of a core reset, so a word seemed accepted and was lost.
     - high
     - ``cfg_ready`` is its flop ANDed with the core reset synchronizer's
       output, and after a core reset the parser discards words up to the
       next ``cfg_last``.
     - ``resets`` (core reset in a packet, packet in the first cycle after
       reset); the testbench checks ``cfg_ready`` in reset
   * - R10
     - A configuration write to the ONU whose burst was running was
       overwritten by that burst's store.
     - medium
     - The configuration wins: it marks the live burst, cancels a waiting
       store and updates the staging registers.
     - ``config_race``
   * - R11
     - Every burst was stored, so a dark, cut or saturated burst spoiled the
       ONU's warm start.
     - medium
     - A burst is stored only when it qualifies (alignment, preamble and a
       pass, four levels with the minimum count, no clamp, not marked).
     - ``saturation``, ``back_to_back``
   * - S1
     - The core started reading with one word in the slowest lane, so one
       late pointer sample gave an underflow, and valid never rose again to
       realign.
     - high
     - Reading starts only when every lane holds at least two words, the
       flagged head included. The depth of 8 covers two words of reserve, two
       to three cycles of synchronizer lag and the lane skew.
     - ``phases`` and ``resets`` at several lane phases
   * - S2
     - A one-cycle swap of all state sliced the last three words of a burst
       with the next ONU's thresholds, or started the next burst with the
       old kernel.
     - medium
     - Every word uses its own burst's values at the stage where they are
       used (coefficients at stage 3, offset at stage 4, thresholds and
       targets at stage 5).
     - ``back_to_back`` with ONUs of different levels, bit-exact
   * - S3
     - Lanes leaving reset a cycle apart could flag different words when
       valid was already high, and align on them.
     - high
     - After the ignore period a lane writes only after it has seen valid low
       and then a rise. The deserializer keeps valid low until every lane's
       ignore period has ended.
     - ``resets`` (all resets together, lane phases apart)
   * - S4
     - With bursts A, A, a configuration write during the first burst was
       lost because the second kept the live state and then stored it; a
       saturated first burst spoiled the second; and a write after the
       boundary was overwritten by the pending store.
     - medium
     - The entry is prefetched even for the same ONU. The live state is kept
       only when the ending burst qualifies and is unmarked, and a
       configuration write cancels a waiting store of its ONU.
     - ``back_to_back`` (A, A qualifying and not), ``config_race`` (write in
       the store window)
   * - S5
     - The first configuration packet after a core reset was discarded,
       because the parser dropped words up to the next ``cfg_last``. The MAC
       was told to send a ``NOP`` first, but it cannot tell a core reset from
       a drop of ``cfg_ready`` for a busy SRAM, so it could not keep the rule.
     - high
     - A ``cfg_first`` input marks each packet's first word. After a core
       reset the parser waits for ``cfg_first``, so only the rest of a packet
       cut by the reset is dropped. A word with ``cfg_first`` inside a packet
       drops the unfinished packet and begins a new one.
     - ``resets`` and ``reset_cycles`` (a whole packet from the first cycle
       with ``cfg_ready`` high after each core reset, and a packet cut by a
       core reset), ``map_errors`` (``cfg_first`` inside a packet)
   * - S6
     - Each lane's core-side ``reset_sync`` cleared asynchronously into the
       synchronously reset read side of ``lane_align``, which keeps running
       while the core is out of reset, so its flops could go metastable and
       disagree. ``cfg_ready`` was its flop ANDed with the core reset
       synchronizer, so it fell at any point of the MAC's cycle.
     - high
     - Every ``reset_sync`` takes its reset as data, for assertion and
       release, so running logic sees each reset change at its own clock
       edge. The core reset passes a third flop, and the ``cfg_ready`` flop is
       cleared by the second, so ``cfg_ready`` falls from its own flop one
       cycle before the core enters reset. A lane writes nothing from the edge
       at which its reset is applied. The minimum reset length of 8 cycles of
       every clock that a reset clears is derived for this scheme.
     - testbench assertions (``cfg_ready`` changes only just after a rising
       ``core_clk`` edge, no word is accepted in the cycle in which a reset
       begins), ``resets`` at several sub-cycle offsets, ``reset_cycles``
       (each reset in each cycle of one word's transfer, alone and together,
       at the minimum length), sign-off crossings
