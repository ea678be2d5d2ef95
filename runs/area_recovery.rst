Area recovery
=============

Release 2.1 keeps release 2.0's function, pins, outline and clocks, makes
the block smaller and spends part of the room on spare cells for metal-only
fixes. This record gives you the synthesis of ``preamble_stats`` before and
after, each candidate that was tried there and what it gave, the decision on
the record copies and the proof of the level engine's region sums, then the
repair buffers of the layout by cause, the flow changes and attempts, the
spare cells, and the placed cells, area and power of the release against
release 2.0. The tables of cells and repair buffers are generated in
``runs/area_tables.rst`` and the power tables in
``runs/power_tables_2_1.rst``.

Unit synthesis
--------------

``make unit-synthesis`` synthesizes the unit alone with the block's slow
libraries, barred cells and register policy, at the 723.38 ps clock with no
uncertainty or derate. A part is measured as the whole unit less a copy in
which one patch puts a cheap stand-in for that part, with the 16 read lanes
kept. The stand-ins are an XOR in place of each bin adder, the stored count
in place of each record decay, an XOR tree in place of the adders of the
masked region sums, and a digit of two XOR terms in place of the divider's
digit compares. Synthesis is timing driven, so a figure moves by a few
hundred cells with the shape of the logic around it, and a part is a
difference of two such runs.

The worst slack is timed with ideal clocks before repair. The estimate slack
is the synthesis estimate of the layout, on which synthesis sizes the paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
     - Change
   * - Cells
     - 36,865
     - 34,394
     - -2,471 (-6.7%)
   * - Area (um2)
     - 4,837.6
     - 4,516.6
     - -321.0 (-6.6%)
   * - Registers
     - 5,019
     - 4,508
     - -511
   * - Worst slack (ps)
     - -93.1
     - -50.9
     - +42.2
   * - Estimate slack (ps)
     - +0.6
     - +4.5
     - +3.9

.. list-table:: Parts, in cells and um2
   :header-rows: 1

   * - Part
     - Release 2.0
     - Release 2.1
   * - 64 saturating bin adders
     - 3,798 and 374.6
     - 2,805 and 258.5
   * - 64 record decays
     - 3,479 and 416.3
     - 1,393 and 258.5
   * - Adders of the four masked region sums
     - 2,733 and 341.4
     - 2,339 and 325.1
   * - Divider digit compares
     - 362 and 37.2
     - 123 and 34.7

The digit compare stand-in removes the three compares alone and keeps the
subtraction of the chosen multiple, so its part is smaller than the whole
digit step.

Candidates
----------

Each candidate was synthesized on the unit as it stood when it was tried,
and the base column names that unit. Those kept are applied in the order of
the table.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Base (cells, um2)
     - Result (cells, um2)
     - Change
     - Decision
   * - Bin adders, the count masked to zero outside the preamble in place of
       the 16-bit hold select
     - 36,865, 4,837.6
     - 36,844, 4,822.0
     - -21, -15.6
     - kept
   * - Bin adders as a 4-bit add and a 12-bit increment with saturation
     - 36,844, 4,822.0
     - 38,357, 4,897.8
     - +1,513, +75.8
     - dropped
   * - Record decays, the clamp of the live quarter folded into the outer
       saturation
     - 36,844, 4,822.0
     - 36,583, 4,772.7
     - -261, -49.3
     - kept
   * - Record copies, the store record held in the staging register
     - 36,583, 4,772.7
     - 35,000, 4,563.5
     - -1,583, -209.2
     - kept
   * - Region sums as differences of the sums above the sorted boundaries,
       taken once on the totals at the divider load
     - 35,000, 4,563.5
     - 37,021, 4,731.5
     - +2,021, +168.0
     - dropped
   * - Regions as runs between the sorted boundaries, decoded for the group
       being read
     - 35,000, 4,563.5
     - 34,394, 4,516.6
     - -606, -46.9
     - kept
   * - Divider, each multiple subtracted once, the digit from the signs and
       the remainder from the difference
     - 34,394, 4,516.6
     - 34,675, 4,553.2
     - +281, +36.6
     - dropped
   * - Divider, the compares kept and the remainder from the chosen multiple
     - 36,844, 4,822.0
     - 37,490, 4,849.9
     - +646, +27.9
     - dropped

The split bin adder also lost on release 2.0 itself (37,144 cells and
4,846.9 um2). Synthesis already builds a 4-bit add into a 16-bit bin well, and
the split only gave it a second carry chain to time. The subtract-once
divider lost both on the unit of the first row (37,907 cells) and on the
final unit, since three 26-bit subtractors sized for the digit path cost
more than the compares with one subtraction after them.

The difference scheme keeps four sums of 16 rows per group, one unmasked and
three masked, so it saves only one set of masks and the region count. Its
three subtractions per total then land on the divider load, where synthesis
builds them for speed, and they cost more than the masks saved. Sorting the
boundaries pays without the differences. With sorted boundaries a bin's
one-hot region is two gates on three compare bits instead of a count and a
decode, and of the 606 cells 86 come from decoding only the group being read
and 520 from the sort (34,914 cells for the same decode with the boundaries
unsorted).

Record copies
-------------

Release 2.0 holds three copies of the 64 stored counts: ``stored_counts``
(the live burst's record), ``staged_counts`` (the next burst's record, loaded
by a prefetch landing or a write or clear of the next ONU) and
``store_counts`` (the ending burst's decayed record, written at the swap S).
Release 2.1 drops ``store_counts``, 512 flops and a clock gate.

``store_counts`` was live only from the swap's edge to cycle S + 2, in which
``record_store`` is high and the memory takes the store. The burst controller
issues a waiting store in cycle S + 1 or cancels it there, so no store is
written later. Staging is dead over the same cycles. The swap has just moved
it into the stored counts, the next prefetch waits for the store and lands at
S + 4 at the earliest, and no burst starts before a landing has refilled
staging. Staging therefore takes the store record at the swap's edge, and the
swap wins over a write or clear in cycle S.

A write or clear of the next ONU raises ``record_clear`` in cycle S + 1 too.
Merging the copies without more zeroes staging at the end of S + 1 and writes
zeros in S + 2. The register ``store_hold``, high in cycle S + 1, holds that
write or clear off staging. Nothing is lost, since staging holds no record of
the new next ONU until its prefetch lands, and that landing reads the entry
as the write or clear left it. A write or clear in cycle S + 2 takes staging
at the edge after the store has read it.

The bench of release 2.0 does not reach this hazard. With ``store_hold``
left out, all 12 of its runs still pass. The cases ``swap_clear`` and
``swap_write`` (the Cases of the swap window section of the test notes) put a
clear and a write of the new next ONU in each of cycles S to S + 2 of a swap,
each followed by the ending ONU's next burst. Release 2.1 passes them, and
the planted fault ``tests/faults/store_in_staging.patch``, which lets
staging take the clear or write in S + 1, fails them in the sign-off's fault
check at expected event 1,352 of ``swap_clear``, a word of ONU 7 with other
reliabilities.

The hold is safe only if the burst controller keeps to the window that the
paragraphs above describe. ``make store-proof`` proves it on the burst
controller alone with SymbiYosys, by k-induction over 48 solver steps, with
every input free and the clock gates' latches kept, since four of the
controller's five gated banks feed the signals. It shows that
``record_store`` rises only two cycles after ``swap``, that
``record_load`` never rises in the cycle after a swap, where the hold
would drop the landing, and that a swap comes only after a landing or a
write or clear of staging after that cycle. The covers of a swap and of a
store are reached from reset, at steps 20 and 36. A planted fault
(``formal/store_late.patch``) that lets the store wait while a
configuration write is asked for fails the proof with a trace from reset
(``make store-proof-test``), and the test fails on a patch that changes
nothing. The proof ends at the controller's ports. That the staging gate of
the statistics unit then keeps the record over S + 1 rests on its RTL, the
cases above and the planted fault.

Proof of the region sums
------------------------

The region sums are two modules of ``rtl/preamble_stats.sv``.
``level_regions`` takes the three boundary bins and the group and gives each
of the 16 lanes its one-hot region, in the read stage. ``level_sums`` takes
the lanes' live and stored counts, products and regions and gives the four
regions' live, stored and moment sums, in the sum stage. The candidate
module ``level_sums_candidate`` joins the two without the read registers.
The reference ``level_sums_reference`` holds release 2.0's region count and
masked sums with the same ports. Both are functions of the boundaries, the
group and the group's bins alone, every input free, boundary bins up to 127
included.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make level-proof``
     - equivalent for every input, in 8 s
   * - ``make level-proof-test``
     - the second sorted boundary planted one bin high is found not
       equivalent, first at ``live_sums[20]``, bit 0 of region 1, and the test
       passes
   * - ``make level-proof-test`` with a patch that changes a comment only
     - the proof passes, and the test fails as it should

The proof ends at the read registers and the totals. The accumulation into
``total_weight``, ``total_moment`` and ``total_live`` and the divider are as in
release 2.0.

Block synthesis and checks
--------------------------

.. list-table::
   :header-rows: 1

   * - Block synthesis
     - Release 2.0
     - Release 2.1
   * - Cells
     - 89,845
     - 88,022
   * - Area (um2)
     - 20,467.0
     - 20,225.2
   * - Registers
     - 12,974
     - 12,463
   * - Estimate against the 723 ps clock
     - missed by 12 ps, in the slicer
     - missed by 4 ps, in the region sums

Release 2.0 was synthesized again for this table, on four threads. Its
release run recorded 89,833 cells, and the flow's synthesis of release 2.1
in its clean run 88,010. The checks below are those of the sign-off run in
the clean ``make signoff`` of commit 2863219.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.1
   * - Bench
     - 18 of 18 runs pass
   * - Coverage
     - lines 98.9% (717 of 725), branches 98.7% (295 of 299)
   * - Mutants
     - 28 of 30 over all modules, 18 of 20 in control logic
   * - Reset from X
     - pass
   * - Swap-window cases
     - pass, and the planted fault of the store hold fails them

Coverage falls from release 2.0's lines 99.4% and branches 99.3% because the
bench's boundaries always arrive in order, so the three exchanges of the sort
are never taken. The proof covers them for every input. A later case,
``level_order``, writes the means in descending order and takes all three
exchanges. In the sign-off run of commit fc33709 on the same layout,
coverage is 99.7% of lines and 99.7% of branches (``runs/release_2_1.rst``).

Repair buffers by cause
-----------------------

``make area-report`` counts the buffers that layout repair added in the ECO
layout with ``scripts/repair_buffers.py``. A hold buffer is counted by the
pin that ends its chain, and a rebuffer by the net that caused it, the net of
the first driver above it that is no repair buffer. The tables of both
releases are in ``runs/area_tables.rst``. The causes below were found in the
release 2.0 layout before a setting was changed.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 2.0
     - Release 2.1
     - Cause in release 2.0
     - Change
   * - Hold chains at a scan input
     - 1,897
     - 154
     - The chains were stitched by place alone. Of the 1,682 chains that
       shift-mode hold repair added, 1,622 joined two flops under different
       clock gates, whose insertion delays differ by more than the hold
       margin at FF.
     - The chains run gate by gate, along the rows within each gate
       (``scan_chains.tcl``).
   * - Hold chains at NOR2 inputs
     - 492
     - 37
     - All 492 start at a flop of ``store_counts`` and end at the NOR2 that
       feeds a histogram macro's ``wd_in``. The macro clock passes its own
       gate and comes later than the registers' clock, so the store data
       needs delay at FF.
     - ``store_counts`` is dropped. The 37 left start at ``staged_counts``,
       which now carries the store record.
   * - Hold chain ends at a macro pin directly
     - 199 at ``wd_in``, 20 at other macro pins
     - 195 at ``wd_in``, 19 at other macro pins
     - the same late macro clock
     - none
   * - Hold chain ends at other gates and flop data pins
     - 264
     - 1,012
     - mostly the gates in front of the macros' write data. In release 2.1,
       201 of the 281 ends at AO32x1 inputs lie at the gate that drives a
       snapshot macro's ``wd_in``.
     - none
   * - Hold buffer cells
     - BUFx2 and BUFx4, 409.8 um2
     - 1,223 HB delay cells and 570 buffers, 136.6 um2
     - The flow's small-drive pattern barred the kit's HB delay cells.
     - Hold repair frees the HB cells for itself alone
       (``HOLD_DELAY_CELLS``).
   * - Rebuffers on the ``scan_en`` tree
     - 701
     - 64
     - The timing-driven placer kept the buffers of its own repair, which it
       adds at 18% overflow before the cells have settled. They added 3.5% to
       the cell area.
     - The placer drops its buffers (``GPL_KEEP_OVERFLOW`` of 0), and the
       repair after placement buffers again where it must.
   * - Rebuffers on nets of ``u_stats`` registers
     - 2,360
     - 1,733
     - high fanout of the bins and records into the sums and the store
     - the smaller unit and the placer change
   * - Rebuffers on synthesized gates and other registers
     - 5,690
     - 4,567
     - long and loaded nets of the logic
     - the placer change

The chain rows count the pins that end a chain, and a chain can end at more
than one pin. Release 2.0 had 2,833 hold chains, 260 of them five or six
cells long, and release 2.1 has 1,273, none longer than four. The ends at
other gates rose from 264 to 1,012 while the buffers fell. Release 2.1's
repair pads more often at a gate input in front of a macro, where release
2.0 padded once ahead of all the loads of a net, but no run was made to
show why the repair chose so. No run separates the placer change from the
smaller unit and the new chain order either, so a row that names more than
one change gives their sum.

Flow attempts
-------------

The flow changes were tried on release 2.0's RTL first, from synthesis or
from the stage that they touch, and then on release 2.1's RTL. Each attempt
was judged by ``signoff run`` with ``--only slack,electrical`` on its ECO
layout. These attempts failed.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Cause
     - Fix
   * - HB delay cells freed for the whole hold repair
     - setup -33.2 ps at SS, ``cfg_data[8]`` to ``u_burst.main_word[8]``,
       and a slew of 354 ps at a hold buffer's output (limit 320 ps)
     - Hold repair also resized cells into HB cells, the port buffers of
       ``cfg_data`` among them, and a weak HB cell was left driving a
       long net.
     - ``repair_hold`` puts every cell that it resized into an HB cell back
       on its master, then repairs drive and hold again.
   * - The ECO with the HB repair, the threshold step last
     - setup -35.0 ps at SS, ``u_slice7.term_gradients[0][8]`` to
       ``u_hub.slot_accumulate[0].used.stage7_sum[8]``
     - ``restore_lvt`` put the cells of one path back to LVT in one batch.
       Each had slack to spare alone, and together they missed.
     - The ECO repairs setup again after ``restore_lvt``.

With both fixes the flow passed slack and electrical on release 2.0's RTL
with setup +5.1 ps, and on release 2.1's RTL with setup +6.5 ps.

Spare cells
-----------

The flow adds 51 groups of spare cells after global placement
(``flow/bmrx/spares.tcl``), on a 20 um grid over the standard-cell rows, each
group moved at most 3 um to clear the taps. A group holds two INVx1, two
NAND2x1, two NOR2x1, an AOI21x1, an AO22x1, a BUFx4 and two DFFHQNx1, with a
TIEHIx1 and a TIELO of its own, all LVT. The gates and ties are fixed and
dont_touch, and the flops are fixed only, since the clock tree builder stops
on a dont_touch flop. The 51 groups hold 663 cells in 74.4 um2, 0.5% of the
cell area. ``make check-spares`` passed on the ECO layout of the clean run.
It now also reads the dont_touch flags from the layout's database, which a
DEF does not carry, and passed on the same ECO database with 561 gates and
ties and 102 tie nets dont_touch and the 102 flops free. ``make
check-spares-test`` fails it on a removed group, on a spare flop made a scan
flop, on one wired into a chain, on a gate without dont_touch and on a
dont_touch flop. ``doc/integration.rst``
lists every spare and says how you use one.

Placed cells, area and power
----------------------------

The tables of placed cells and cell area by unit and by kind are in
``runs/area_tables.rst``, from the ECO layouts of the clean runs of both
releases. The placed cells fell from 104,556 to 98,770 and the cell area from
14,518 to 13,889 um2, the spares included. The statistics unit lost 4,297
cells and 527 um2 in the layout, the repair buffers 5,682 cells and 499 um2.
The clock tree grew by 120 cells and 15 um2.

The power tables are in ``runs/power_tables_2_1.rst``, made by
``make power-report`` from the sign-off runs of the two clean runs. The
workload power rose by 0.10 mW to 80.72 mW. The repair buffers draw 0.81 mW
less, and the clock tree 0.41 mW more, with 552 cells against 431. The
statistics unit draws 0.03 mW more with 1,966 fewer cells in the power
table's count. The SRAM power is unchanged at 37.58 mW, and the rest is
43.14 mW against the goal of 47.0 mW. No run was made to find why the clock
tree grew or why the smaller unit draws no less.

Result
------

Release 2.1 meets both area goals and the three power goals in the clean
``make signoff`` of commit 2863219 (``runs/release_2_1.rst``), and every
other target of release 2.0 by the project's own checks, with routed
utilization 67.9% against 68.5%. No target needed a pending row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 2.0
     - Release 2.1
   * - Placed cells, spares included
     - at most 100,000
     - 104,556
     - 98,770
   * - Cell area, spares included (um2)
     - at most 14,000
     - 14,518
     - 13,889
   * - Workload power (mW)
     - at most 85.0
     - 80.62
     - 80.72
   * - SRAM power (mW)
     - at most 38.0
     - 37.58
     - 37.58
   * - The rest (mW)
     - at most 47.0
     - 43.04
     - 43.14
   * - Routed utilization
     - at most 68.5%
     - 69.8%
     - 67.9%
