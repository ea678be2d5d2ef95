Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below is a case that failed on the
plan as it stood, with the fix that the specification now carries and the
test or run that covers it. Findings R1 to R11 came from the first review,
and S1 to S6 from a second reading of the plan. S5 and S6 changed the reset
scheme and the configuration interface after the RTL freeze, and the changed
specification was worked through case by case before the RTL changed.
Findings T1 to T8 came from that reading, and the Fix column says what the
specification, the RTL or the integration notes now do about each. The testbench runs are named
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
   * - T1
     - A core reset clears the parameters, the burst map, the word time and
       the ONU valid bits, but the MAC cannot see it at its ports. A
       ``WRITE_ONU`` cut after its header looks to the MAC like a stall for a
       busy SRAM.
     - high
     - The integration notes make the chip's reset controller reset the MAC's
       view of the block's configuration together with ``rst_core_n``, so the
       MAC sends the configuration again. The block needs no new port. The
       rule to send ``SET_TIME`` now names the framer's cut cycle as the sign
       of a cut burst.
     - documents only, no test
   * - T2
     - A rise of valid that came while the core was still in reset, or in its
       four-cycle pointer copy, was written and then discarded, so the core
       never aligned while valid stayed high. The deserializer's rule counted
       only from the lane resets.
     - high
     - The core reset also has a ``reset_sync`` in each lane clock and clears
       every lane's write side, so after any reset each lane waits for valid
       low and a rise. The 24-cycle rule counts from the end of the last of
       the four resets, kept by the chip's reset controller.
     - ``reset_cycles`` (core reset alone and all resets together, each
       followed by the rule and a common rise)
   * - T3
     - Flops behind a clock gate may see no edge in reset.
     - medium
     - No flop behind a clock gate has a reset but the histogram bins, whose
       gate opens in reset. The others hold data that is loaded before use.
       The specification now says so.
     - ``make reset-x-check`` (no control output unknown after a
       minimum-length reset from all X)
   * - T4
     - When a core reset overlaps a lane reset, the cut cycle with
       ``dec_burst_end`` high appears at some phases and not at others.
     - medium
     - A row of "Where requests meet" says that the cut cycle may or may not
       be sent. The testbench accepts either outcome at a barrier.
     - ``reset_cycles`` (all resets together at several sub-cycle offsets)
   * - T5
     - If only the second stage cleared ``cfg_ready``, it would rise a cycle
       early, while the core logic is still in reset.
     - low
     - ``cfg_ready`` is cleared while the second or the third stage is
       asserted. A power-up from an unknown state is exempt for the first two
       edges.
     - testbench assertions on ``cfg_ready`` around every core reset
   * - T6
     - A lane reset takes effect only on lane clock edges. A relock that stops
       the clock during the reset lets the pointer jump into a running
       synchronizer.
     - medium
     - The specification and the integration notes require each reset to be
       held for its minimum length of running clock edges, after a relock
       and at power-up.
     - testbench assertion that every reset spans at least 8 rising edges
       of each clock that it clears, with the lane clocks also run 1 ps
       slower and faster than ``core_clk``. No case stops a clock during a
       reset.
   * - T7
     - "Two or three cycles" for the fall of ``cfg_ready`` was ambiguous for
       an edge-counting checker.
     - low
     - The interface gives the counts in rising edges: the third or fourth
       after ``rst_core_n`` falls, the fourth or fifth after it rises.
     - testbench assertions on ``cfg_ready``
   * - T8
     - A synchronous clear of the pointer synchronizer puts a gate between
       the Gray bus and the first stage, which a crossing check could report.
     - low
     - The clear comes from the lane's own synchronized reset, which the
       crossing scheme allows as a reset. Kept as it is.
     - sign-off crossings

Record decay ECO
----------------

Release 1.2 changes the histogram record's store rule as an engineering
change on release 1.1's routed database. Findings E1 to E5 came from a
reading of the ECO's plan, and each names what the ECO does about it and the
test or run that covers it. The runs are recorded in the ECO record of the
run records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The rule has corners that a plain sum gets wrong. Small records must
       decay to 0 (1, 2 and 3 become 0, 1 and 2), 255 must become 191, and a
       live bin of 2,048 or more overflows a 9-bit sum to 0 unless
       ``live_b >> 2`` is clamped at 255 first. The kept burst must take the
       same rule.
     - high
     - The specification gives the widths of every term. The RTL takes the
       product at 10 bits before the shift and keeps the inner clamp.
     - the model's self-check (all corners, both rules), the release 1.2
       case ``record_decay`` in the ``stats`` run, which fails on release
       1.1's RTL, and the equivalence proof of the ECO netlist
   * - E2
     - The flow's timing repair resizes and moves any cell, so on a frozen
       block it would move start cells and change paths that the ECO does not
       own.
     - high
     - The ECO repairs with its own steps. Start cells are locked and held
       from repair, start nets that no new cell reads are held, buffer
       removal is off, and a start cell may change only its threshold voltage
       in the same footprint. The stage stops with an error if a start cell
       moved or changed otherwise.
     - sign-off frozen (placement, clock tree) and the goal of no start cell
       moved
   * - E3
     - The fan-in of the record registers traced back to registers holds all
       64 bin adders, since ``decayed`` reads ``histogram_next`` in the cycle
       of the live bins' own sums. Importing it whole would place about 4,000
       cells of unchanged logic and double the loads on the bin registers.
     - high
     - Synthesis keeps ``histogram_next``, and the cone stops at every net
       whose simulated values the signed layout already has, outside the old
       decay logic. Only the decay adders and clamps are new.
     - the cone's figures in the ECO record (no bin adder in the cone) and
       the equivalence proof of the ECO netlist
   * - E4
     - Release 1.1 is routed at 69.3% against the project's own ceiling of
       70%, which leaves 228 um2. A cone with its repair buffers can pass the
       ceiling, and the fill that is taken out for the edits must come back.
     - high
     - The ECO removes the old decay logic whole (423 um2) and builds the
       cone against budgets, buffers start registers for the cone only where
       their start paths are close, and fills again after routing.
     - ``make checks`` on the ECO layout (utilization 70.0%), the goal on
       the added cell area, the floorplan check on the ECO's DEF before fill
       and sign-off drc
   * - E5
     - On a routed block the router also moves wires of neighbouring nets
       and of the clock trunks, so rerouting only the changed nets can still
       change others.
     - medium
     - The ECO takes the wires off only the nets whose pins changed, and the
       bound on rerouted nets allows a tenth more for disturbed neighbours.
       The clock tree and the supply wiring on M8 and M9 are frozen.
     - sign-off frozen (clock tree, layers M8, V8 and M9) and the goal on
       rerouted nets

Release 2.0
-----------

Release 2.0 gates each SRAM's clock and is rebuilt from RTL with release
1.2's function. Findings P1 to P3 came from a reading of its plan before the
work, and each names what the design does about it and the test or run that
covers it. The runs are in the run record "Power recovery".

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A gate beside the macro clock pins has no row to stand in, since the
       pins are at the north end of each macro and the band and its channels
       hold no rows. The gate alone would drive 25 fF of pin and the wire to
       it with about 380 ps of transition, against the macro's 227 ps limit.
       The clock stage also took every macro clock pin off the tree and hung
       it on a leaf buffer of its own on an ungated branch, which would
       bypass a gate in the RTL.
     - high
     - One gate per macro stands below the band, followed by the macro's
       own leaf buffer. The clock stage takes the gate off the tree, not the
       macro pin, and stops with an error if a macro pin is not behind a
       clock gate. On the branch above the nearest ungated leaf, as planned,
       the macro pins reached 400.2 ps of insertion at SS, so the gate takes
       its clock one level higher, and gate and buffer are SLVT.
     - sign-off clocks and electrical, the project's clock check over the
       registers and the 12 gated macro pins, and the goal on
       ``macro_power_mw``
   * - P2
     - An enable one stage early opens the gate one edge too soon. A
       prefetch issued in cycle N sets ``sram_enable`` at edge N+1 and the
       macro reads at N+2, but the gate latches its enable while the clock is
       low, so the early enable passes edge N+1 and not N+2. The read is lost,
       and so is a store or the last of several accesses in a row.
     - high
     - The gate's enable is the flop that drives ``ce_in``.
     - the bench cases that reload a stored or written entry
       (``back_to_back``, ``config_race``, ``stats``, ``record_decay`` and
       ``store_cancel``), and the two planted faults of the sign-off
       configuration, a gate held closed in store writes and one held
       closed in prefetch reads, each of which fails the bench
   * - P3
     - Registers that load the macro address and write data only at an
       access would add a 768-bit stage, about 280 um2 against about 228 um2
       of room, and a register loaded at the issue would capture the previous
       packet's eighth configuration word. On the workload all data and
       address pins of the macros together draw about 0.008 mW.
     - high
     - No hold stage on the macro inputs.
     - the power by component and by unit in the power record

Release 2.1
-----------

Release 2.1 recovers area in the statistics unit and the repair buffers and
adds spare cells for metal-only fixes, with release 2.0's function, pins,
outline and clocks. Findings A1 to A4 came from a reading of its plan before
the work. The runs are in the run record "Area recovery".

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The unit's first figures came from a synthesis whose clock was given
       in nanoseconds to a kit that counts in picoseconds, and the region-sum
       share from a stand-in that also cut 15 of the 16 read lanes. A fixed
       cell goal for the unit rested on them.
     - medium
     - The unit is measured again at 723.38 ps, one part at a time with the
       lanes kept. The unit has no fixed goal. The block goals come from the
       realistic savings, and the unit's figures before and after are
       recorded.
     - ``make unit-synthesis`` (release 2.0 with ``UNIT_REVISION=7f98aac``),
       its report in the area record
   * - A2
     - A store record merged into the staging record is zeroed by a clear of
       the next ONU that raises ``record_clear`` in cycle S + 1, and the store
       in S + 2 then writes zeros as the ending ONU's record.
     - medium
     - The store copy ``store_counts``, live from the swap's edge to its
       write in S + 2, is dropped. The store record rides in staging, which
       is free over those cycles, and ``store_hold`` holds a clear or write
       of staging off in S + 1. The prefetch that follows refills staging.
     - the cases ``swap_clear`` and ``swap_write`` (a clear and a write of
       the new next ONU in each of cycles S to S + 2, each followed by the
       ending ONU's next burst), and the planted fault
       ``tests/faults/store_in_staging.patch``, which opens the hold and
       fails ``swap_clear``. ``make store-proof`` proves the window that the
       hold relies on in the burst controller, and ``make store-proof-test``
       fails it on a planted late store.
   * - A3
     - Spare flops with a tied scan enable would be scan flops on no chain,
       which the chain trace fails, and the floorplan check would count them
       as stitched.
     - high
     - Spare flops are plain D flops with D and clock tied. The chain trace
       and the floorplan check name them as spares, plain flops kept for
       metal-only fixes, and fail on a spare that is a scan flop or on a
       chain.
     - ``make scan-check`` and ``make check-floorplan`` on the spare layout,
       and ``make check-spares-test``, which fails the spare check on a
       removed group, on a spare flop made a scan flop and on one wired into
       a chain
   * - A4
     - Chains stitched along the tree's leaves after the tree would leave
       the scan ports unbuffered, break the chain length record and make CI
       judge chains that no longer exist.
     - medium
     - The chains are ordered before the tree, at the stitch after global
       placement, gate by gate so that neighbours share a clock gate, and
       along rows within each gate. The record, the port buffers and the CI
       chain check stay where they were. Hold in shift mode is repaired at
       FF in the timing ECO.
     - sign-off electrical and slack in shift mode, the scan shift through
       the 11 chains, and the count of hold buffers that end at scan-in
       pins before and after in the area record

Release 2.2
-----------

Release 2.2 adds the parameter ``TRACK_HOLD`` to release 2.1 as a
metal-only change on release 2.1's routed database, with the spare cells.
Findings H1 to H7 came from a reading of its plan before the work. The runs
are in the run record "Release 2.2 ECO".

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Each touched net was to be destroyed and routed again on M1 to M4, as
       the integration notes' spare steps and release 2.1's timing ECO do.
       The taps run from the burst controller to the hub, and release 2.1
       routes signals up to M7, so their shapes from V4 up would be gone, and
       so would a neighbour's that the router rips up.
     - high
     - Each changed net keeps its wiring and gains only its new branch, and
       a cut pin loses only its own stub. The plan picks each tap net by its
       wiring on M1 to M4 near the new pin. The router stage holds every
       other net, keeps the changed nets' wiring above M4 fixed and bars new
       metal from V4 up. The frozen check ran on a trial database before the
       sign-off run.
     - the frozen check with the held layers V4 to M9 and the
       ``nets_rerouted`` goal, and the table of changed nets
       ``eco/track_hold/nets.tsv``, which gives each net's wiring added and
       taken off by layer
   * - H2
     - The nearest ungated leaf can be the late BUFx4 above ``cfg_ready``
       and the configuration input registers, where two new sinks would take
       the port window past 36.2 ps and the skew near 60 ps.
     - medium
     - The plan takes each flop's leaf by its mean arrival and its driver,
       among the ungated ``core_clk`` leaves within 10 um, and never below
       that BUFx4. The router stage times the spread of the ``core_clk``
       pins and the port registers' window with both sinks before detailed
       routing.
     - ``make checks`` on the 2.2 layout and the sign-off's clocks check
   * - H3
     - The plan did not count the cells. A spare flop has D, CLK and QN
       only, so each register's hold mux and synchronous reset take a
       group's AOI21 and both NOR2, and the decode must compare all 8 bits of
       numbers 4 and 5, since the equivalence proof works register by
       register.
     - medium
     - The plan lists the cells of each function and the group that
       supplies each. The hub gate is one AO22 on the burst copy's QN.
     - the generated table of used spares ``eco/track_hold/spares.tsv``, and
       the equivalence proof of the ECO netlist against the patched RTL
   * - H4
     - No case reset one domain alone in mid-traffic or accessed the
       parameter just after a reset.
     - medium
     - A lane reset inside a held burst followed by a burst that must hold,
       and a write of number 5 in the first cycle after a core reset followed
       by a burst that must hold.
     - the case ``hold_resets``, and the planted faults ``lane_reset_hold``
       and ``core_reset_hold``, which fail it
   * - H5
     - A ``SET_PARAM`` of number 6 shows only a decode that folds 6 onto 4.
       A decode on argument bits 10 and 8 alone folds 7 onto
       ``TRACK_HOLD``.
     - low
     - Numbers 6 and 7, each with value 0xFFFF, before a burst that shows
       both its store decision and its hold, and numbers 13 and 0x85, whose
       low bits match 5.
     - the case ``hold_params``
   * - H6
     - The new cases were to be generated under ``eco/track_hold/``, while
       the project keeps its test inputs in ``tests/cases/`` and carries a
       test change as a patch.
     - low
     - The patches carry the model option and the case files into
       ``model/`` and ``tests/cases/`` of the patched copy.
     - ``make track-hold-source`` and the patched bench, in the sign-off and
       in CI
   * - H7
     - The burst copy's reset cannot be seen at the ports, since every swap
       writes the copy before a word of its burst reaches the hub, so the
       plan spent a gate and a reset branch on it.
     - low
     - The burst copy has no reset.
     - ``make reset-x-check`` on the patched RTL, which shows no unknown
       control output after the minimum resets

Release 2.3
-----------

Release 2.3 changes the plan of the burst map and of the lane alignment
(the Burst map and time and the Lane capture and alignment sections of the
Witherod-BMRX specification). Findings R1 to R6 came from a reading of the
changed plan after the RTL was mended, with benches of the burst controller
alone in the simulator. Each fix of release 2.3 is a change of the
documents, and release 2.4 mends R1 in the RTL too.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At the start of a 16-word burst at 100, twelve waiting entries that
       start inside it are dropped one a cycle while words are read. The
       entry behind them, at 116, is then staged after its start and dropped
       late, with no ``SET_TIME`` and no loss of alignment.
     - high
     - The MAC rules ask for entries without overlap, so no chain forms at a
       burst's start. From release 2.4 the check of an entry also takes
       ``STAGE_LEAD``, so behind eleven or more drops while words are read
       the entry is dropped on its check, and every kept entry starts on its
       own state.
     - the case ``map_chain``, with 10 and 11 drops at a start
   * - R2
     - After a core reset, a ``BURST`` at 0x90001000 and then a ``SET_TIME``
       of 0x90000000, both while valid is low. The entry is checked against
       the time 0 that stands on its arrival and dropped, while the
       specification named the time of the next word read.
     - high
     - The specification's table names the word time as it stands on
       arrival, and the MAC rules hold an entry sent before a ``SET_TIME``
       to the time before it too.
     - a bench of the burst controller alone. The model checks the same way.
   * - R3
     - An entry 2^31 + 16 words or more ahead lies before its reference time
       in serial-number order and is dropped.
     - medium
     - The MAC rules now give less than 2^31 words of lead.
     - reasoning on the serial order, and ``map_wrap`` for the order itself
   * - R4
     - A ``SET_TIME`` while a 100-word burst runs brings the next entry's
       start inside it. The next burst starts there, and the running burst
       ends without its last word or a cut cycle. Whether it is stored
       differs between the RTL and the model.
     - medium
     - The interface states the outcome and leaves the store undefined, and
       the MAC rules send ``SET_TIME`` only while valid is low.
     - a bench of the burst controller alone. No case, since the outcome is not defined.
   * - R5
     - The plan lost a segment that ends too soon without saying how short
       that is. A lost segment's word takes no word time, and nothing at the
       ports shows it.
     - medium
     - The interface defines a segment and states that one of a single word
       is lost, and the ADC rules ask for segments of at least two words.
     - ``short_segment``, which loses one-word segments and reads two-word
       ones
   * - R6
     - A ``WRITE_ONU`` writes the unused snapshot slots to the memory as
       sent, and they become zero only where the block takes or stores the
       record. "Segment" had no definition, and a loss of alignment alone
       cannot pass an entry, since the time holds while unaligned.
     - low
     - The slot wording stays as the requested text, since the slots are
       never seen at the ports. The interface defines a segment, and the
       specification no longer names a loss of alignment alone as a cause
       of a late drop.
     - reading of the RTL

