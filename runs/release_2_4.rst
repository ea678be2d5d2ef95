Release 2.4
===========

Release 2.4 is built from its RTL. It mends a fault of the burst map that
showed at the ports of release 2.3: an entry sent with the least lead behind
many entries that a ``SET_TIME`` had passed was lost, or started on the
kernel left in the loop. This record gives the fault, the mend, the layout
runs that led to the release and the sign-off of the release.

Fault of release 2.3
--------------------

After a ``SET_TIME`` in a gap of valid passed k waiting entries, release
2.3 dropped the first of them at the first word read and each entry behind
it in a cycle of its own. The entry that the MAC had sent behind them was
checked only after the whole chain, and its prefetch landed about k + 4
cycles after the first word. With a lead of k + 3 words or less its start
word came first and dropped it. With a lead of k + 4 it was staged in the
cycle before its start, and the swap went ahead, but the loop's clock gate
for the swap cycle had been decided a cycle earlier from the staged flag,
so the gate stayed closed and the burst ran on the kernel and state that
the last burst had left in the loop. The same late staging followed any
chain of drops while words were read, such as entries that start inside
the running burst.

The case ``map_chain`` shows both outcomes. On release 2.3's RTL the run of
the sign-off's bench that holds it failed at expected event 40, where the
burst of ONU 3 came in place of ONU 7, whose entry behind 13 passed entries
had a lead of 16. Runs of the same bench with the case cut to one part gave
the burst of ONU 7 behind 13 passed entries at a lead of 17 with other
reliabilities from its first word, the entry behind 15 passed entries lost,
and the entry behind 11 overlapping entries run where the mended
specification drops it. ``tests/README.rst`` gives each part.

Mend
----

The Burst map and time section of the Witherod-BMRX specification now
holds three rules, and the model and ``rtl/burst_ctrl.sv`` follow them.

.. list-table::
   :header-rows: 1

   * - Rule
     - What it does
   * - A passed next entry is dropped once the time of the next word read
       lies past its start, with or without a word.
     - The chain of a ``SET_TIME`` in a gap runs before the next segment's
       words, from the cycle after the ``SET_TIME``.
   * - The check drops an entry whose start lies less than ``STAGE_LEAD``
       (5) words after the time of the next word read.
     - A kept entry is staged at most five cycles after its check, so every
       kept entry starts on its own state. Only a chain of eleven or more
       drops while words are read, outside the MAC rules, meets the bound.
   * - The loop's clock gate opens for a swap whose entry is staged in the
       cycle before it.
     - Every swap loads the burst's state. The store window proof shows it.

Two planted faults, a passed entry dropped only at a word and a check
without ``STAGE_LEAD``, fail the bench. The gate of release 2.3 passes the
bench, since only input outside the MAC rules stages an entry that late
with no burst in the loop, and fails the store window proof in 20 cycles.

The bound's margin for input within the MAC rules rests on the delay from
the ``SET_TIME`` to the next segment's first word. In a bench run outside
the committed cases, with 15 passed entries, the entry behind them at a
lead of 16 and the ``SET_TIME``'s last word in the last cycle before valid
rose, the first word came 5 or 6 cycles after the ``SET_TIME`` at 8 sets of
lane phases. The entry was checked with 5 or 6 words left and ran each
time. With 5 words left the margin is none. The case generator keeps every
``SET_TIME`` 16 words from a read, so the committed cases do not hold this
timing.

Layout runs
-----------

Every run below started from synthesis, at eight threads pinned to seven
or eight cores, with the flow and ECO of release 2.3 unless the row says
otherwise. Cell area is the sign-off's figure after the ECO where the run
reached it, else the same count on the last DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - E
     - the RTL of release 2.4
     - Synthesis reached the clock within 60 ps by its estimate and built
       for it, 88,751 cells and 20,305 um2, where release 2.3's RTL had
       missed by 138 ps and given 85,416 cells and 19,944 um2. After the ECO
       the cell area was 14,198 um2, 198 um2 over the goal, with 252 um2
       more logic than release 2.3.
   * - F and G
     - synthesis with a price on the period, 0.7% and 0.6% of area for 1%
       of the period
     - 19,979 and 19,726 um2 by synthesis, but placement and the clock tree
       left thousands of ends failing. G reached the ECO at -48.4 ps and a
       total of -29,249 ps on the sign-off's extraction. Both were stopped.
   * - H
     - E's synthesis, the repairs spending slack beyond their target on
       area
     - 14,067 um2 before the ECO. Stopped.
   * - J
     - synthesis aimed at area
     - 14,063 um2 before the ECO, 640 um2 of it in buffers. Stopped.
   * - I
     - synthesis aimed at area, the repairs spending slack beyond their
       target on area
     - 86,850 cells by synthesis, 13,986 um2 after the ECO with logic equal
       to release 2.3's to 1 um2. The sign-off's slack check passed with
       +1.4 ps of setup and +4.0 ps of hold. This is the layout of release
       2.4.

The ECO of run I sized 247 cells and gave 10 ``reliability`` registers of
the slicers the SLVT flop of their kind. It has 40 um2 more hold delay cells
than release 2.3, 1,259 against 841, which the repairs of the placement
and clock tree stages add when they spend slack.
