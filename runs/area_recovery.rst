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
release run recorded 89,833 cells.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.1
   * - Bench
     - 18 of 18 runs pass
   * - Coverage
     - lines 98.6% (715 of 725), branches 98.3% (294 of 299)
   * - Mutants
     - 28 of 30 over all modules, 18 of 20 in control logic
   * - Reset from X
     - pass
   * - Swap-window cases
     - pass, and the planted fault of the store hold fails them

Coverage falls from release 2.0's lines 99.4% and branches 99.3% because the
bench's boundaries always arrive in order, so the three exchanges of the sort
are never taken. The proof covers them for every input.
